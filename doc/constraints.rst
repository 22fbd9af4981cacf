Constraints
===========

Didcot-AGC has two clocks, ``sample_clk`` at 115.2 MHz (8.68 ns) and ``ring_clk`` at 25 MHz
(40 ns), which are asynchronous to each other. Each level has one SDC file,
``constraints/agc_top.sdc`` and ``constraints/agc_chain.sdc``, arranged by clock and interface.
The file reads the mode from ``SIGNOFF_MODE``, which sign-off sets for each ``[[mode]]`` entry.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``sample_clk``
     - ``ring_clk``
     - ``scan_mode``, ``scan_en``
     - Used by
   * - ``func``
     - 8.68 ns
     - 40 ns
     - 0 by case analysis
     - sign-off
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1 by case analysis
     - sign-off
   * - ``flow``
     - 8.68 ns
     - 40 ns
     - free, with an input delay of 4.3 ns
     - synthesis, placement and repair

The flow mode leaves the test controls free so that repair sees the scan shift paths and fixes
their hold together with the functional paths. Every mode applies 0.26 ns of setup and 0.05 ns of
hold uncertainty, derates of 5% early and late on cells and nets, a ``sg13g2_buf_4`` driver on
every input (clocks included) and a 10 fF load on every output.

Port budgets count from the mean clock arrival at the registers, through ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``. Before the clock tree is built that gives the plain clock, and after it a
reference pin, so you must source the SDC again after clock tree synthesis. Every ``-min`` delay
is 0.

Top-level budgets
-----------------

These are the specification's, as the locked limits of ``agc_top`` state them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``decN_*``
     - ``sample_clk``
     - 3.5
     -
   * - ``rptN_*``
     - ``sample_clk``
     - 3.9
     -
   * - ``chzN_*``
     - ``sample_clk``
     -
     - 3.5
   * - ``rf_strobe``, ``rf_atten``
     - ``sample_clk``
     -
     - 4.7
   * - ``ring_*``
     - ``ring_clk``
     - 20
     - 20
   * - ``scan_in``, ``scan_out`` (chains 0 and 1)
     - ``sample_clk``
     - 20
     - 20
   * - ``scan_in``, ``scan_out`` (chain 2)
     - ``ring_clk``
     - 20
     - 20

Partition budgets
-----------------

The partition's budgets follow from the top's, and they stand in the unlocked configuration
``signoff/agc_chain.toml``.

The sample and report ports run straight from the die edge to the partition, whose pins sit right
above the south die edge and right below the north one. The top keeps an allowance of 0.3 ns for
that wire and its buffer, which covers about 150 um of Metal3 and a ``sg13g2_buf_4`` at the slow
corner. The partition therefore sees 3.5 + 0.3 = 3.8 ns at ``dec_*`` and ``chz_*``, and
3.9 + 0.3 = 4.2 ns at ``rpt_*``.

A link between neighbours (``east_status_in`` to ``west_status_out``, ``west_step_in`` to
``east_step_out``) is registered at both ends, so each side gets about half the period. With
4.3 ns outside, each side keeps 8.68 − 0.26 − 4.3 = 4.12 ns inside, and the 40 um channel between
the partitions gets the remaining 0.18 ns. The ring links are registered at both ends too, and
their 20 ns is half of the 40 ns ring period, as at the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``dec_*``
     - ``sample_clk``
     - 3.8
     -
   * - ``rpt_*``
     - ``sample_clk``
     - 4.2
     -
   * - ``chz_*``
     - ``sample_clk``
     -
     - 3.8
   * - ``east_status_in``, ``west_step_in``
     - ``sample_clk``
     - 4.3
     -
   * - ``west_status_out``, ``east_step_out``
     - ``sample_clk``
     -
     - 4.3
   * - ``ring_*``, ``ring_ret_*``
     - ``ring_clk``
     - 20
     - 20
   * - ``scan_in``, ``scan_out`` (chains 0, 1, 3, 4)
     - ``sample_clk``
     - 20
     - 20
   * - ``scan_in``, ``scan_out`` (chains 2, 5)
     - ``ring_clk``
     - 20
     - 20

Exceptions
----------

Every exception has its reason written right above it in the SDC. There are no clock groups and no
full false paths.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency 8.0`` between ``sample_clk`` and ``ring_clk``, both
       ways, with ``set_false_path -hold``
     - all
     - The only crossings are the ring handshake (request, acknowledge and ready flag through
       ``agc_sync``, and address, data and read data held while they stand) and the reset status.
       One sample period less margin keeps the held bits settled before the request is seen.
   * - ``set_max_delay -ignore_clock_latency 8.0`` from ``sample_rst_n`` and ``ring_rst_n``, with
       ``set_false_path -hold``
     - all
     - The resets are asserted asynchronously and have no launching clock. In shift mode they
       reach every flop through the bypass of the reset synchronizers.
   * - ``set_false_path -setup`` from and to the scan ports of the ``sample_clk`` chains
     - func, flow
     - These ports carry data only in shift mode, where both clocks run at 40 ns. Their hold check
       stays.

Scan ports
----------

The RTL declares ``scan_in`` and ``scan_out`` with ``scan_out`` tied low, and the flow stitches
the chains after global placement. Sign-off's modes hold ``scan_en`` by case analysis, and
``[[inserted]]`` holds it at 0 when the netlist is compared with the RTL.
