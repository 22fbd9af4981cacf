Didcot-AGC interface
====================

Didcot-AGC corrects the gain of four antenna streams. Each stream enters on a decimator port, passes
a delay line of D samples and a gain multiplier, and leaves on a channelizer port D + 6 cycles later.
A detector at each input asks for attenuator steps, which the top sends to the RF transceiver on the
gain port and back to every chain as step notices. This page gives what you can see at the ports and
in the registers, which is enough to build a testbench from. Cycle numbers count ``sample_clk`` rising
edges. "Cycle t" is the clock period in which an input is presented or an output is held.

Ports of ``agc_top``
--------------------

N is the chain, 0 to 3. Every port is synchronous to the clock given, and every output comes straight
from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sample_clk``
     - in
     - 1
     -
     - Sample clock, 115.2 MHz
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - Sample-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register-ring clock, 25 MHz, asynchronous to ``sample_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring-domain reset, active low
   * - ``decN_valid``, ``decN_i``, ``decN_q``
     - in
     - 1, 16, 16
     - sample
     - Decimator samples, two's complement
   * - ``chzN_valid``, ``chzN_i``, ``chzN_q``
     - out
     - 1, 16, 16
     - sample
     - Gain-corrected samples
   * - ``chzN_gain_valid``, ``chzN_gain_carrier``, ``chzN_gain``
     - out
     - 1, 3, 16
     - sample
     - Per-carrier gain words, unsigned Q8.8
   * - ``rptN_valid``, ``rptN_carrier``, ``rptN_power``
     - in
     - 1, 3, 16
     - sample
     - Channelizer power reports, unsigned
   * - ``rf_strobe``
     - out
     - 1
     - sample
     - High for one cycle when ``rf_atten`` takes a new value; never high in two consecutive
       cycles (from release 1.2, see "Step coordinator")
   * - ``rf_atten``
     - out
     - 16
     - sample
     - Attenuation codes, chain N in bits [4N+3:4N]
   * - ``ring_in_frame``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - Register ring into the block
   * - ``ring_out_frame``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - Register ring out of the block
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - Scan test mode and shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - 40 ns
     - Scan chains; ``scan_out`` is 0 in the RTL and is stitched by the flow

Ports of ``agc_chain``
----------------------

The partition has the sample, gain-word and report ports of one chain without the number
(``dec_valid``, ``chz_i``, ``rpt_power`` and so on), the clocks, resets and ``scan_mode``/``scan_en``
of the top, and these neighbour links. A slot k occupies bits ``[k*W+W-1:k*W]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``east_status_in``
     - 3 x 26
     - Status slots 0 to 2 from the east neighbour
   * - ``west_status_out``
     - 4 x 26
     - Own status in slot 0, ``east_status_in`` slot k in slot k + 1, all registered once
   * - ``west_step_in``
     - 4 x 17
     - Step-notice slots; slot 0 is this chain's
   * - ``east_step_out``
     - 3 x 17
     - ``west_step_in`` slot k + 1 in slot k, registered once
   * - ``ring_in_frame``, ``ring_in_data``
     - 1, 8
     - Ring from the west
   * - ``ring_out_frame``, ``ring_out_data``
     - 1, 8
     - Ring to the east
   * - ``ring_ret_in_frame``, ``ring_ret_in_data``
     - 1, 8
     - Ring return from the east
   * - ``ring_ret_out_frame``, ``ring_ret_out_data``
     - 1, 8
     - Ring return to the west, registered once
   * - ``scan_in``, ``scan_out``
     - 6, 6
     - Chains 0 to 2 run west to east, 3 to 5 east to west

The top ties ``u_chain3.east_status_in`` to zero, connects ``u_chain3.ring_out_*`` to
``u_chain3.ring_ret_in_*`` and ``u_chain3.scan_out[j]`` to ``u_chain3.scan_in[j+3]``.

Status slot (26 bits, most significant first): ``power_valid`` (1), ``power_code`` (4), ``power``
(16), ``busy`` (1), ``wanted`` (4). Step-notice slot (17 bits, most significant first):
``delay_valid`` (1), ``delay`` (11), ``code_valid`` (1), ``code`` (4). The packed types are
``status_slot_t`` and ``notice_slot_t`` in ``agc_chain_pkg``.

Sample path
-----------

Samples are clipped to +/-32767 at the input, so -32768 becomes -32767. The delay line advances every
cycle. A sample on ``decN_*`` in cycle t appears on ``chzN_*`` in cycle t + D + 6 for every D from 64
to 1,024. A cycle with ``decN_valid`` low gives a cycle with ``chzN_valid`` low at the same latency.
The latency is the same on all four chains.

The output is

``chz = sat(round(x * G / 2^14))``

where x is the clipped sample, G is the 18-bit unsigned compensation word (Q4.14) in force for that
sample, rounding is to nearest with ties away from zero, and ``sat`` limits symmetrically to
+/-32767. I and Q use the same G.

``chzN_valid`` is low, whatever ``decN_valid`` was, for a sample that

* is dropped by a change of D (see "Delay changes"), or
* reaches the multiplier before the first attenuation update after a sample-domain reset has been
  applied there (see below).

Attenuation steps
-----------------

Each chain has a detector and a step controller. For each valid sample the detector forms

``mag = max(|I|, |Q|) + (min(|I|, |Q|) >> 2) + (min(|I|, |Q|) >> 3)``

A high crossing is ``mag > THR_HIGH``. Its size in steps is 12 if ``mag >= 4 * THR_HIGH``, else 6 if
``mag >= 2 * THR_HIGH``, else 1 (compared on 18 bits).

The controller keeps three codes: the code in force F (the code of the last step notice received),
the wanted code W (sent in ``wanted`` of the status slot) and the code at the input (the code of the
last notice whose apply time has been reached at the input). After reset all three are 0.

* Attack. On a high crossing, when no attack is blocked and the attack hold is not running, W becomes
  min(15, F + size). If W changed, attacks are blocked until the apply time of the next notice that
  arrives. A notice and a crossing in the same cycle are taken in that order, so the attack starts
  from the new F, and that notice does not end the block. The notice of an update strobed in cycle s
  is taken before the crossing of the sample on ``decN_*`` in cycle s + 1.
* Release. The release hold restarts at each apply time, at each valid sample with
  ``mag >= THR_LOW`` and at each release. If F > 0, a release is made with the sample of cycle
  x + RELEASE_HOLD, where x is the latest of those events, unless that sample has
  ``mag >= THR_LOW``. The release sets W to F - 1 and never takes it lower. No release is made
  while a notice still waits to apply at the input, because its step has not yet reached the
  detector.
* Notice. A step notice with ``code_valid`` sets F to its code, raises W to that code if W is lower,
  and pushes the pair (apply time, code) onto the pending-step queue.
* Apply at the input. When the input sample's time reaches an entry's apply time a, both hold
  timers restart, the code at the input becomes the entry's code, and the detector restarts its
  power window. The first crossing that can attack is then the one of cycle a + ATTACK_HOLD.
* Apply at the multiplier. When the sample at the multiplier entered at or after the head entry's
  apply time, the head is removed, the compensation word COMP[code] takes effect for that sample,
  and the carrier loops start a hold from the first valid sample that carries it (see "Carrier
  loops"). Times are compared modulo 4,096, so entries still apply, in order, after D shrinks.

The apply time of a notice is the input time of the sample on ``decN_*`` in cycle s + ANALOG_LATENCY,
where s is the cycle in which ``rf_strobe`` was high for that update. Set ANALOG_LATENCY to the cycles
from ``rf_strobe`` to the first sample that carries the step at the decimator port. The notice reaches
every chain in cycle s + 4.

The queue holds 40 entries. ``busy`` is high while it holds 32 or more (it rises two cycles after
the notice that brings the 32nd entry), and the coordinator then changes no code of that chain. A
notice that finds the queue full still sets F and W but is not queued, so the chain never stalls. With the hold floors (150 cycles) and codes of 0 to 15, at most 29
entries can be pending, so ``busy`` is never seen in legal operation.

Step coordinator
----------------

The top reads every chain's status slot, aligned so that a high crossing at the input of any chain in
cycle t gives ``rf_strobe`` in cycle t + 8, or in cycle t + 9 when cycle t + 7 is blocked (see below).
In each cycle it forms a target code for each chain:

* Independent mode (MODE.linked = 0): the chain's wanted code.
* Linked mode: the largest wanted code among the chains in LINK_MASK, for every chain in the mask.
  Chains outside the mask follow independent mode. In the first cycle that is not blocked, from a
  MODE or LINK_MASK write on, the target is the largest of the wanted codes and the codes in force
  among the linked chains, so entering linked mode only raises codes. This linked-entry rule then
  ends, whether or not that cycle makes an update.
* A busy chain keeps its code. In linked mode, a busy linked chain holds every linked chain.

If any target differs from the code in force and ``rf_strobe`` is low in that cycle, the cycle is an
update: ``rf_atten`` takes the targets and ``rf_strobe`` is high for one cycle, one event-log entry is
written, and every chain whose code changed gets a step notice.

From release 1.2, a cycle in which ``rf_strobe`` is high is blocked: it makes no update, whatever the
targets. No code changes, no event-log entry is written and no step notice is sent. The RF
transceiver's gain port needs one cycle with ``rf_strobe`` low before it takes the next word, so
``rf_strobe`` is never high in two consecutive cycles. Requests are levels, so the targets are formed
again in the next cycle, which is never blocked: no request is dropped, and a request is delayed by
at most one cycle. Updates are therefore at least two cycles apart, and a crossing that would have
given ``rf_strobe`` in the cycle right after another update gives it one cycle later (9 cycles after
the crossing, against 8). The recovery update is never blocked, since ``rf_strobe`` is low
throughout a reset. Delay notices are never blocked. A write to MODE or LINK_MASK that lands in a
blocked cycle leaves the linked-entry rule to the next cycle. Release 1.1 and earlier
can make updates in consecutive cycles.

When ``sample_rst_n`` ends, the first update is a recovery update: ``rf_atten`` = 0 with
``rf_strobe`` high, a log entry with the recovery bit, and a notice with code 0 to every chain,
together with a delay notice. The recovery update's ``rf_strobe`` comes within 4 ``sample_clk``
cycles after ``sample_rst_n`` rises. ``rf_strobe`` and ``rf_atten`` have a synchronous reset, so
they never change asynchronously.

Delay changes
-------------

D is one register in the top (DELAY). A write sends a delay notice to all four chains, which arrives
in the same cycle a everywhere. The sample on ``decN_*`` in cycle a - 1 is the first one at the new
latency, and ``chzN_valid`` stays low for every sample that entered before it and had not left by
cycle a + 3, that is for D + 1 cycles, so all chains drop and regain valid in the same cycles.

Carrier loops
-------------

There are NUM_CARRIERS loops (2) in each chain. A report with ``rptN_carrier`` below NUM_CARRIERS and
no hold running updates loop n = carrier:

#. ``L = log2q(power)``: 0 for power 0, else {n[3:0], f[3:0]} in Q4.4, where n is the position of the
   leading one and f the four bits below it (zero-filled).
#. ``e = TARGET[n] - L``, signed.
#. ``acc = clamp(acc + ((e << 4) >>> LOOP_SHIFT), -2048, 2047)``, signed Q4.8.
#. ``gain = (256 + acc[7:0]) << k`` for ``k = acc[11:8] >= 0``, else ``(256 + acc[7:0]) >> -k``.

A report in cycle r gives ``chzN_gain_valid`` in cycle r + 4 with the carrier and the gain. A report
for a higher carrier, or during a hold, gives nothing. The hold ignores the reports on ``rptN_*`` in
the LOOP_HOLD cycles that start two cycles before the first valid sample with the new compensation
leaves on ``chzN_*``. An apply that meets a gap in the samples, or the refill after a change of D,
therefore starts the hold with the next valid sample. The accumulators reset to 0 (gain 256), and
after a sample-domain reset the loops ignore every report until the hold of the recovery update
starts.

``>>>`` is an arithmetic shift (it rounds towards minus infinity), and ``>> -k`` truncates.

Register ring
-------------

The ring runs on ``ring_clk``. A frame is 7 bytes on consecutive cycles with ``ring_*_frame`` high,
and the bus is idle (frame low) between frames. Hold ``ring_in_data`` at 0 between frames. Only one
frame may be in flight: send the next one after the previous has come back on ``ring_out_*``.

Every node and every stage of the return path registers the bus, so a byte takes 10 ``ring_clk``
cycles from ``ring_in_*`` to ``ring_out_*``. ``ring_out_data`` is defined in every cycle, also while
``ring_out_frame`` is low:

* During a ring reset both outputs are 0. The nodes leave reset on the second ``ring_clk`` edge after
  ``ring_rst_n`` rises and take ``ring_in_*`` from the third edge on, so ``ring_out_data`` stays 0
  until the byte taken at that edge comes out 10 cycles later.
* Outside a reset, ``ring_out_data`` with the frame low repeats ``ring_in_data`` of 10 cycles
  earlier. Between frames this is the 0 you hold on the input. If you keep sending the rest of a frame
  cut by a ring reset, the bytes that arrive after the reset come out this way, with the frame low.
* A node that executes a frame holds it until it answers. In the meantime it drives the header it
  received with the hop count reduced by one (7), with the frame low, in place of the bytes it holds.
  On ``ring_out_data`` this byte (0x07 for a read and 0x87 for a write, with error clear) appears from
  10 cycles after the header entered until the answer starts.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - Header: [7] write, [6] error, [5] done, [4:3] 0, [2:0] hop count
   * - 1, 2
     - Register address [15:8], [7:0]
   * - 3 to 6
     - Data [31:24] to [7:0]; write data, or read data on return

Node 0 is the top and nodes 1 to 4 are chains 0 to 3. A node that receives a frame with done = 0 and
hop count 0 executes it. Any other frame passes with the hop count reduced by one (done frames pass
unchanged). The executing node holds the frame while its access crosses to ``sample_clk``, then
forwards it with done = 1 and hop count 0, the read data in bytes 3 to 6 (a write returns its own
data), and error set if the access failed. A frame that comes back to the top with done = 0 (sent
with a hop count h above 4) leaves with error = 1, its hop count reduced to h - 5 by the five nodes,
and its other bytes unchanged. A frame that fails returns its own data bytes.

An access fails, and the frame carries error = 1, when

* the sample domain behind the node is in reset, or
* the access has not completed within 32 ``ring_clk`` cycles (time-out), or
* a previous access of that node timed out and is still open.

A timed-out access stays open until the sample side completes it, so a timed-out write can still take
effect later. If the handshake of an earlier access had not yet finished when the time-out came,
the request was never raised and no access is made. Every frame that node executes in the meantime
gets error = 1 and makes no access. A sample-domain reset ends an open timed-out access, and a
timed-out write is not made after it. ``sample_clk`` may stop (held low) while the ring runs.
Accesses to the nodes behind it then time out as described. An unmapped address reads 0 and
ignores writes, without error, and so does a write to a read-only register. A frame must start at
least 3 ``ring_clk`` cycles after ``ring_rst_n`` is released. A node that receives a frame while it
holds another drops the new one, which the one-frame rule excludes.

Registers
---------

Data is 32 bits. Unused bits read 0. Writes to read-only registers are ignored. A clamp acts on the
register's own field, so bits outside the field are dropped first (0x10 written to WINDOW_LOG2
stores 4). All configuration
registers are in the sample domain and return to their reset values on ``sample_rst_n``.

Chain registers (nodes 1 to 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     - 0x41474301
     - Read-only constant
   * - 0x001
     - THR_HIGH
     - [15:0]
     - 0x4000
     - Attack threshold on ``mag``
   * - 0x002
     - THR_LOW
     - [15:0]
     - 0x1000
     - Release threshold on ``mag``, at most THR_HIGH. Above THR_HIGH, a release can cancel an
       attack that waits for its notice.
   * - 0x003
     - ATTACK_HOLD
     - [15:0]
     - 256
     - Cycles. Writes below 150 store 150. A write takes effect from the next hold.
   * - 0x004
     - RELEASE_HOLD
     - [15:0]
     - 1024
     - Cycles. Writes below 150 store 150. A write also acts on the release count that is running.
   * - 0x005
     - WINDOW_LOG2
     - [3:0]
     - 6
     - Power window of 2^n valid samples, clamped to 4 to 10
   * - 0x006
     - ANALOG_LATENCY
     - [7:0]
     - 255
     - Cycles from ``rf_strobe`` to the attenuated sample at the input, clamped to 8 to 255. Write
       only while STATUS shows no queue entries.
   * - 0x007
     - LOOP_HOLD
     - [15:0]
     - 64
     - Carrier-loop hold after each apply at the multiplier. A write takes effect from the next
       hold.
   * - 0x008
     - LOOP_SHIFT
     - [2:0]
     - 3
     - Loop gain shift
   * - 0x009
     - STATUS
     - read-only
     -
     - [3:0] code at the multiplier, [7:4] code at the input, [11:8] wanted, [17:12] queue
       entries, [18] busy, [19] compensation ready, [20] delay line filled
   * - 0x00A
     - PEAK
     - [15:0] RO
     - 0
     - Largest ``mag`` of the last completed window
   * - 0x00B
     - POWER
     - [19:0] RO
     - 0
     - Last window power [15:0] and its code [19:16]
   * - 0x00C
     - DELAY
     - [10:0] RO
     - 64
     - Delay in force
   * - 0x00D
     - HIST_PTR
     - [8:0] RO
     - 0
     - Next history entry to be written
   * - 0x010 + c
     - COMP[c]
     - [17:0]
     - round(16384 * 10^(c/20))
     - Compensation word for code c (1 dB steps), used from the next apply at the multiplier. A
       write does not change the gain in force.
   * - 0x020 + n
     - TARGET[n]
     - [7:0]
     - 0x80
     - Loop target, Q4.4 log2 of power
   * - 0x028 + n
     - LOOP_ACC[n]
     - [11:0] RO
     - 0
     - Loop accumulator
   * - 0x200 + a
     - HISTORY[a]
     - [15:0] RO
     -
     - History entry a, 0 to 511

Window power is ``min(65535, sum(I^2 + Q^2) >> (WINDOW_LOG2 + 15))`` over 2^WINDOW_LOG2 valid
clipped samples. Each completed window is written to HISTORY[HIST_PTR] (the pointer wraps at 512), is
sent once in the status slot with ``power_valid`` and the code at the input, and updates PEAK and
POWER. An apply at the input discards the window in progress and starts a new one. A write to
WINDOW_LOG2 discards the window in progress when it already holds 2^WINDOW_LOG2 or more samples. A
shorter window runs on to the new size. A read of the history entry being written in the same cycle
returns the new word.

Top registers (node 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     - 0x41475401
     - Read-only constant
   * - 0x001
     - MODE
     - [0]
     - 0
     - 1 = linked mode
   * - 0x002
     - LINK_MASK
     - [3:0]
     - 0xF
     - Linked chains
   * - 0x003
     - DELAY
     - [10:0]
     - 64
     - D; writes are clamped to 64 to 1,024
   * - 0x004
     - RSSI_LOG2
     - [3:0]
     - 4
     - RSSI period of 2^n windows, clamped to 0 to 8
   * - 0x005
     - CODES
     - [15:0] RO
     - 0
     - ``rf_atten`` in force
   * - 0x006
     - LOG_PTR
     - [9:0] RO
     - 0
     - [8:0] next event-log entry, [9] log has wrapped
   * - 0x007
     - UPDATES
     - [31:0] RO
     - 0
     - Number of updates since reset
   * - 0x010 + c
     - ATTEN_POWER[c]
     - [15:0]
     - round(1024 * 10^(c/10))
     - Power attenuation of code c, Q6.10
   * - 0x020 + N
     - RSSI[N]
     - [21:0] RO
     - 0
     - Antenna-referred power of chain N, mean over the last period
   * - 0x400 + 2e + h
     - EVENT_LOG[e]
     - [31:0] RO
     -
     - Entry e (0 to 511), low half for h = 0, high half for h = 1

RSSI: each window power P with code c from chain N adds ``(P * ATTEN_POWER[c]) >> 10`` to an
accumulator. After 2^RSSI_LOG2 windows the accumulator, shifted right by RSSI_LOG2, is stored in
RSSI[N] and cleared. A write to RSSI_LOG2 starts a new period. A period whose last window came
before the write is stored with the RSSI_LOG2 it was summed under.

Event-log entry (64 bits): [63:32] update time in ``sample_clk`` cycles, counted from 0 at the
``rf_strobe`` of the recovery update,
[21] recovery update, [20] linked mode, [19:16] LINK_MASK, [15:0] the new ``rf_atten``; other bits 0.
Entries are written in order from entry 0 and wrap at 512. The recovery update is an update, so
after a reset UPDATES and LOG_PTR read 1 and entry 0 holds the recovery entry. Since updates are at
least two cycles apart (release 1.2), a ring read of the log waits at most one cycle. Entries not yet
written read whatever the SRAM holds. Any write to MODE or LINK_MASK, even of the same value, arms
the linked-entry rule for the next cycle that is not blocked.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - History SRAM
     - Ring read of the entry being written
     - The new word is returned
   * - Event-log SRAM
     - Ring read and log write in one cycle
     - The write goes first; the read waits for the next cycle without a write
   * - Ring access
     - Access and sample-domain reset
     - The frame returns with error; a write may or may not have taken effect, and the reset
       restores the defaults in any case
   * - Ring access
     - Access and time-out
     - The frame returns with error; the access completes later and can still take effect
   * - Coordinator
     - Requests of several chains in one cycle
     - All are served in one update
   * - Coordinator
     - A request in the cycle after an update (release 1.2)
     - The cycle is blocked; the request is served in the next cycle

Resets
------

``sample_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a synchronizer
in each level. Each must be held low for at least 4 ``ring_clk`` cycles (160 ns) so that both clock
domains see it.

* ``sample_rst_n`` alone: every sample-domain register returns to its reset value, including the
  configuration registers. ``chzN_valid`` and ``chzN_gain_valid`` are low during reset and until the
  recovery update has applied. Ring frames executed during the reset return with error, and so can
  frames whose last byte arrives within 4 ``ring_clk`` cycles after it ends. Later frames make their
  access. The ring keeps running.
* ``ring_rst_n`` alone: the ring nodes drop any frame in progress, and ``ring_out_frame`` is low during
  reset. The sample path and its configuration are not affected. An access in flight completes in the
  sample domain or is abandoned before it starts; it is never made twice.
* Both: all of the above.

While ``ring_clk`` is stopped or ``ring_rst_n`` is held low, the sample domain keeps running on its
register defaults, or on the values last written.

With ``scan_mode`` = 1 the reset synchronizers are bypassed, so a reset pin acts on its domain
directly: while ``sample_rst_n`` is low, ``chzN_valid`` and ``rf_strobe`` are low from the next
``sample_clk`` edge on.
