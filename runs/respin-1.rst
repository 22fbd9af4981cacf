Run respin-1: the rebuilt top on the partition abstract with antenna figures
=============================================================================

Run respin-1 is the development build of release 1.3's top (commits 7afb5b2 to 9e9e3c8): the
rolled-in coordinator, the partition abstract with antenna figures (``agc_chain_router.lef`` for
the flow), no blind diodes at the partition edges, and the joined antenna check in the top's ECO
rounds. The partition's final database was rebuilt once in this build when ``flow/common/eco.tcl``
changed, and came out byte-identical to run release-4's, with its GDS equal but for the dates in its
headers (BGNLIB and BGNSTR records, 325 of them). Its three Liberty views are byte-identical too.
Every stage ran at 8 threads.

Route
-----

The top's global route has no overflow, and the router's repair finds 42 antenna violations from
the figures, where release 1.2's flow, with the blind diodes in, found 40
(``respin-1/route_lines.txt``)::

    Total          1319651        152977           11.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1450036 um
    [INFO GRT-0012] Found 42 antenna violations.
    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0015] Inserted 10 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

After detailed route the checker found 3 more, which one round of repair and routing cleared. The
ECO's first round then found what the router's view can't show, 8 gates over their joined ratio,
and added a diode beside each (``respin-1/eco_rounds.txt``)::

    eco.tcl: func mode, round func_1, 0 setup, 26 hold, 2 slew, 1 capacitance, 0 fanout,
      0 unbuffered port, 0 clock slew, 0 antenna and 8 joined antenna violations, 0 nets at router markers
    eco.tcl: round func_1, eco_joined_diode_func_1_2 beside u_chain0/east_status_in[24]
    eco.tcl: round func_1, eco_joined_diode_func_1_3 beside u_chain0/east_status_in[4]
    ...
    eco.tcl: round func_1, u_event_log.u_log.u_macro/A_DOUT[2] drives 1 loads through eco_macro_buffer_func_1_0
    eco.tcl: func mode, round func_2, 0 setup, 0 hold, 0 slew, 0 capacitance, ... 0 joined antenna violations

Six of the eight sit at the ``east_status_in[4]`` and ``[24]`` pins of ``u_chain0`` to
``u_chain2``, whose drivers in the next partition (``west_status_out[4]`` and ``[24]``) join their
pins only at Metal4, with up to 80.9 um2 of Metal3 on the pin's side. The other two are top
registers (``status0_q[56]`` and ``[76]``) on long partition-output nets. After the round,
``make check-antenna-joined`` finds every joined ratio within its limit, the worst without a
diffusion 152.3 at ``ring_out_data[7]``'s register on ``return_data[31]``
(``respin-1/antenna_joined.txt``).

The first sign-off of this build failed ``electrical`` on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_event_log.u_log.u_macro/A_DOUT[2] 64.94 fF (at most 64)

The ECO had counted no capacitance violator, because ``report_check_types -max_capacitance
-violators`` lists none in this OpenSTA, while the check of that one net shows it at -0.94 fF. The
top's ECO settings (``flow/agc_top/eco_design.tcl``) now add the check of every net that a macro or
partition output drives, and the ECO buffers the SRAM output as it did in release 1.1. That sign-off
run was stopped by its process group id, and the ECO was run again from the routed database.

Antenna cells
-------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (run release-4)
     - Release 1.3 (this run)
   * - blind diodes at the partition edges (``antennas.tcl``)
     - 1,526
     - 0
   * - router's repair at global and detailed route (``ANTENNA_*``)
     - 61
     - 65
   * - joined check in the ECO (``eco_joined_diode_*``)
     - none
     - 8
   * - total, of the top's cells without fill
     - 1,587 of 20,981
     - 73 of 19,535

Of the 73, 56 sit on 36 nets of the top's own logic, 10 on 4 nets driven by a partition output,
6 on 6 partition-to-partition links and 1 on a port's net (``scripts/outline_figures.py``,
``respin-1/outline_figures.txt``). The picture marks each in green:

.. image:: respin-1/agc_top_antenna_cells.png

Most sit in the top region, where the top's long nets to the event log and the partition edges run;
the six links sit at the east edges of ``u_chain0`` to ``u_chain2``.

Other checks
------------

Scan shift through the top's chains and the partitions, four-state reset, withdrawn macro,
outline, coordinator test, delay sweep (961 delays) and step latency (8 to 9 cycles on every chain
in both modes) passed on this build. Sign-off and flat timing of the rebuilt top are in run
release-5, whose databases are byte-identical to this run's.
