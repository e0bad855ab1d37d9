Ratsnake-CRX specification
==========================

Ratsnake-CRX is the chirp ranging receiver baseband of the location anchor.
It takes four complex 8-bit ADC samples per cycle, removes the chirp with a
local replica, decimates the beat signal by eight, transforms each chirp
into an N-point spectrum in SRAM, interpolates the peaks of an up-chirp and
a down-chirp, and turns their difference and sum into a range record and a
correction of the replica. It is one flat block ``crx`` in sky130hd, clocked
at 75 MHz at the ss 1.60 V 100 C corner, with eight 256x32 SRAMs.

The ports, registers and record format are in the interface document. This
document gives the data flow, the arithmetic that the reference model and
the RTL share bit for bit, the schedule, the clocks and resets, and the
physical plan.

Data flow
---------

Samples enter at the south edge on ``clk_adc`` and cross into ``clk_core``
through an elastic FIFO. Everything after the FIFO runs on ``clk_core`` in
four gated regions. The APB register file runs on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Unit (module)
     - Region
     - Function
   * - ``crx_adc_capture``, ``crx_elastic_fifo``
     - ADC, core
     - pin registers, 8 x 64-bit FIFO with Gray pointers, recentred at every
       start, with a fill measurement of each start's latency
   * - ``crx_replica``, ``crx_sincos``
     - FE
     - four-lane phase and frequency recursion, cosine and sine lookup
   * - ``crx_mixer``
     - FE
     - sample times conjugate replica, four lanes, two stages
   * - ``crx_decimator``
     - FE
     - third-order CIC, divide by eight, non-recursive polyphase form
   * - ``crx_group`` (``u_group_a``, ``u_group_b``)
     - GA, GB
     - four SRAM banks, crossbars, capture port, radix-4 engine, twiddle
       ROM, last-stage magnitude and running maximum, neighbour reads,
       readout arbiter
   * - ``crx_interp``, ``crx_loop``, ``crx_record``
     - SL
     - square roots and interpolation, joint delay and carrier loop,
       two-entry record queue
   * - ``crx_sequencer``
     - core (ungated)
     - frame and symbol timing, region enables, slot rotation
   * - ``crx_apb``
     - pclk, core (ungated)
     - registers, configuration copy, readout and status handshake, interrupt
   * - ``crx_clock_gate``, ``crx_clock_mux``, ``crx_sync``, ``crx_reset_sync``
     - \-
     - wrappers of the clock gate cell, the clock mux cell, synchronizers
       and reset synchronizers

The symbol size N is 256, or 64 with ``CTRL.SHORT``. The RTL parameter
``POINTS`` (256) sets the largest size that the hardware holds. We write
S = log4 N for the number of FFT stages (4 or 3) and B = 13 + 2 (4 - S)
for the correction shift (13 or 15).

Arithmetic
----------

All values are two's complement unless called unsigned. ``x >>> n`` is an
arithmetic shift (floor division by 2^n). ``rnd(x, n) = (x + 2^(n-1)) >>> n``.
``sat16(x)`` clamps to -32768 .. 32767. Phases and frequencies are unsigned
32-bit values modulo 2^32, a full circle being 2^32.

Replica
~~~~~~~

A symbol lasts 2N cycles, so it holds 2N words (8N samples). Word ``w``
(0 to 2N - 1) of a symbol enters the replica in its cycle ``w``. The
replica keeps a phase ``P`` and a frequency ``F``. At ``w = 0``,
``P = 0`` and ``F = F0``; each later word

``P(w+1) = P(w) + 4 F(w) + 6 rs``, ``F(w+1) = F(w) + 4 rs``

with ``rs = +r`` in an up-chirp and ``-r`` in a down-chirp, ``r`` being
``RATE`` sign-extended to 32 bits. The phase of lane ``k`` is

``phi(k) = P + k F + (k (k - 1) / 2) rs``.

The start frequencies carry the correction of the frame (D, C), see the
loop below:

``F0(up) = START_UP + ((C - D) << B)``, ``F0(down) = START_DOWN + ((C + D) << B)``,

where C - D and C + D are formed at 21 bits and sign-extended before the
shift.

Sine table
~~~~~~~~~~

``T(i) = floor(127 sin(2 pi i / 1024) + 0.5)`` for ``i`` from 0 to 1023. For
a phase ``phi``, ``idx = phi[31:22]``, ``sin = T(idx)`` and
``cos = T((idx + 256) mod 1024)``. Both are 8-bit.

Mixer
~~~~~

For a sample ``x = xi + j xq`` and its lane's ``cos`` and ``sin``:

``yi = xi cos + xq sin``, ``yq = xq cos - xi sin``.

Both fit in 16 bits exactly. A cycle with no FIFO word, a guard cycle, and
every cycle before the first frame give ``yi = yq = 0``.

Decimator
~~~~~~~~~

The mixer output forms one continuous stream ``y(n)``, four samples a cycle,
with zero before the first frame after the receiver starts. The taps are the
coefficients of ``(1 + z^-1 + ... + z^-7)^3``:

``h = 1 3 6 10 15 21 28 36 42 46 48 48 46 42 36 28 21 15 10 6 3 1``.

Point ``m`` (0 to N - 1) of a symbol whose first sample is ``n0`` is

``d(m) = rnd( sum over t = 0..21 of h(t) y(n0 + 8m + 7 - t), 9 )``

for I and Q alike. It fits in 16 bits. The first two points of a symbol
therefore see samples of the one before (or of the guard).

Capture and bank map
~~~~~~~~~~~~~~~~~~~~

Point ``m`` is stored in bank ``b(m) = (sum of the base-4 digits of m) mod 4``
at word ``64 s + (m >> 2)`` of slot ``s``, with I in bits 31:16 and Q in bits
15:0. Group A captures every up-chirp and group B every down-chirp.

FFT
~~~

Each group transforms its slot in place with a radix-4 decimation in
frequency. Stage ``q`` runs from 0 to S - 1 with span ``L = N / 4^(q+1)``.
Butterfly ``(g, j)`` for ``g`` from 0 to 4^q - 1 and ``j`` from 0 to L - 1
takes points ``n(p) = 4 L g + j + p L`` for ``p`` = 0 to 3, with the
values ``x0`` to ``x3``:

``a0 = x0 + x2``, ``a1 = x0 - x2``, ``a2 = x1 + x3``, ``a3 = x1 - x3``,

``y0 = a0 + a2``, ``y2 = a0 - a2``, ``y1 = a1 - j a3``, ``y3 = a1 + j a3``,

``v(p) = rnd(y(p), 2)`` for real and imaginary parts, taken modulo 2^16.
Only +32768 falls outside 16 bits, and only when a butterfly's inputs sit
at both ends of the 16-bit range, which the decimator's range of
-32512 .. 32512 never gives in the first stage.

``z0 = v0``. For ``p`` = 1 to 3, with ``e = (p j 4^q) mod N`` and
``u = e 256 / N``, the twiddle is ``c = floor(16384 cos(2 pi u / 256) + 0.5)``,
``s = floor(16384 sin(2 pi u / 256) + 0.5)``, and with ``v = a + j b``:

``z(p) = sat16(rnd(a c + b s, 14)) + j sat16(rnd(b c - a s, 14))``.

``z(p)`` is written back at point ``n(p)``. The order of butterflies within
a stage is free. After the last stage point ``n`` holds bin
``k = rev(n)``, the base-4 digit reversal of ``n`` over S digits. The
engine computes the products in three-multiplier form, which gives the same
integers.

Peak
~~~~

While the last stage writes, the group forms ``mag2 = I^2 + Q^2`` (unsigned,
32 bits) of every bin and keeps the largest, taking the lowest bin index
among equals. After the stage it reads bins ``k - 1`` and ``k + 1`` modulo N
and reports ``k``, ``m0``, ``mm`` (bin k - 1) and ``mp`` (bin k + 1).

Interpolation
~~~~~~~~~~~~~

``M0 = isqrt(m0)``, ``Mm = isqrt(mm)``, ``Mp = isqrt(mp)``, each the floor
of the square root, 16 bits unsigned. If ``Mp >= Mm`` then ``M1 = Mp`` and
the sign is +1, else ``M1 = Mm`` and the sign is -1. With
``den = M0 + M1``:

``frac = 0`` if ``den = 0``, else ``min(128, floor(256 M1 / den))``,

``peak = 256 kk + sign frac``, with ``kk = k`` for ``k < N/2`` and
``k - N`` otherwise, an 18-bit value in 1/256 bin. The chirp is weak when
``den < WEAK``. For an unwindowed tone ``d`` bins above bin ``k`` (0 <= d <=
0.5) the magnitudes are proportional to ``|sinc(d)|`` and ``|sinc(1 - d)|``,
and ``M1 / (M0 + M1) = d`` exactly, so this form has no bias.

Loop and record
~~~~~~~~~~~~~~~

Frame ``f`` runs with the setting (Du, Cu) that the replica loaded at its
first cycle, 20-bit values in 1/256 bin. From its up peak ``Pu`` and down
peak ``Pd``:

``eD = (Pd - Pu) >>> 1``, ``eC = (Pu + Pd) >>> 1``,

``delay = Du + eD``, ``carrier = Cu + eC`` (the record's fields),

``hold = weak(up) or weak(down) or restart or not CTRL.LOOP``,

``Dn = Du``, ``Cn = Cu`` when ``hold``, else
``Dn = Du + (eD >>> DELAY_SHIFT)``, ``Cn = Cu + (eC >>> CARRIER_SHIFT)``,

all modulo 2^20. The loop forms (Dn, Cn) from the frame's own setting and
never from a later state, so a correction that is used two frames later is
not applied twice. (Dn, Cn) enters the replica's pending register in the
cycle in which the record enters the queue, and the replica loads the
pending setting at the first cycle of each frame. When the receiver starts,
the pending setting is (0, 0).

With an up-chirp delayed by ``tau`` samples and a carrier offset, the beat
of the up-chirp is ``carrier - delay`` and that of the down-chirp
``carrier + delay`` (in bins, ``delay = 8 N r tau / 2^32``), which is why the
up replica is shifted by C - D and the down replica by C + D. Here the
transmitted chirp is taken in the replica's own discrete form, with phase
``n F0 + r n (n - 1) / 2`` at sample ``n``, and ``tau = 0`` when the
received chirp starts at the replica's first sample.

The first two points of each symbol also see samples from before it (the
guard, or the tail of the up-chirp), which adds a small floor to every bin
of about 0.9 A / N for a tone of amplitude A. Near a beat of zero that
floor moves the interpolated peak by a few 1/256 bin as the beat crosses
zero, so with gains of 1 (both shifts 0) the loop can alternate between two
settings a few 1/256 bin apart. Shifts of 1 or more settle.

Frame schedule
--------------

A frame is an up-chirp symbol (2N cycles), a down-chirp symbol (2N cycles)
and a guard of G cycles, where G is ``GUARD`` taken at the frame's first
cycle. Frame 0 starts in the first cycle in which the FIFO delivers a word
after the receiver starts, and every later frame follows the one before in
``clk_core`` cycles, whether or not the FIFO delivers. Frame time is never
stretched by an outage.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step after the last down-chirp sample leaves the FIFO
     - Cycles (N = 256)
   * - pins, FIFO write, Gray synchronizer, FIFO read
     - 6
   * - replica alignment and mixer
     - 4
   * - decimator
     - 8
   * - capture write
     - 3
   * - four radix-4 stages of 64 butterflies, each with a 10-cycle drain
     - 296
   * - magnitude pipeline and neighbour reads
     - 8
   * - square roots and interpolation divide
     - 20
   * - loop and correction register
     - 6
   * - record register at the east edge
     - 3
   * - total, against the limit of 480
     - 354

Counted from the ``clk_adc`` edge that registers the last down-chirp word
at the pins to the ``clk_core`` edge that raises ``rec_valid``, the latency
is 356 cycles at N = 256 and 139 at N = 64, apart from one cycle that
depends on the phase of ``clk_adc`` (reported by the ``FIFO`` register, see
FIFO latency below). It is one cycle less when the search and loop region
is still clocked as the down-chirp's peak is reported, that is, when the
previous record leaves the queue 1 to 32 cycles before ``rec_valid`` rises,
a ``CLEAR`` write is being served then, or ``RUN`` has been set again and
waits for a stopped run to drain. L is one cycle less in the same cases.
We call L the number of cycles from the cycle in which the frame's last
down-chirp word leaves the FIFO to the cycle in which its correction enters
the pending register. A correction
that enters the pending register in cycle c is used by the first frame
whose first cycle is c + 1 or later, so frame f + 1 uses the correction of
frame f exactly when G >= L. L is below 480 at both sizes, and below 4N at
N = 256, so G >= 480 always gives frame f + 1 and G = 0 gives frame f + 2
at N = 256. With G = 0 one record leaves every 4N cycles.

Clearing ``RUN`` stops frame timing. A symbol in progress is timed to its
end with no words, and a group that has captured a whole symbol finishes
its transform. The stopped run then drains, for at least 32 cycles after
its frame timing stops: its last points reach their group, the transforms
end, and the interpolator and the loop take the last results. Frame timing
stops in the first cycle in which the receiver is stopped and no symbol or
guard is timed. The drain takes that cycle and the 31 after it even when
nothing is in flight, and it is over in the first later cycle in which
neither group is busy or holds a peak report and the interpolator and the
loop are idle. Its last record leaves with its own sequence number, setting and
flags, and its correction enters the pending register, as when ``RUN``
stays clear. An up-chirp result whose down-chirp was never captured stays
in the loop until the next up-chirp result replaces it, and pairs with
nothing.

The receiver starts when ``RUN`` is set and no stopped run is still
draining. If ``RUN`` is set again earlier, the receiver waits, and frame 0
starts with the first FIFO word after the drain, at most L + 3 cycles after
the end of the stopped run's last symbol, with L at the stopped run's N.
Since the pending setting is (0, 0) when the receiver starts, no correction
of the stopped run reaches the new one, and the new frame 0 is an ordinary
frame. For example, with N = 256 and G = 200, ``RUN`` cleared in the first
cycles of a guard and set again at once with ``SHORT`` set, the stopped
frame's record leaves with its usual latency less one cycle, and the new
frame 0 of N = 64 starts about 359 cycles after the stopped frame's last
down-chirp word.

Group A transforms while group B captures and the other way round. Each
bank keeps four slots of 64 words. Each group captures into the slot after
the one that it used last, skipping a frozen slot. ``FREEZE`` holds the
slots of the last completed pair (the newest frame whose down-chirp
transform has ended when the core takes the bit) out of rotation, and the
readout window then shows that pair. With ``FREEZE`` clear the window shows
each group's last completed spectrum.

A record enters a queue of two. When the queue is full the new record is
dropped, ``OVERFLOW`` is set and the drop count advances, while the loop
and the corrections go on. The record carries the frame's restart flag,
which is set when in any cycle of the frame's two symbols the FIFO
delivered no word. A gap in the guard needs no flag, since guard samples
are discarded.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 20 20

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
     - Relation
   * - ``clk_core``
     - port, west edge beside the PLL
     - 13.333 ns
     - 0.4, 0.05 ns
     - main
   * - ``clk_adc``
     - port, south edge
     - 13.333 ns
     - 0.4, 0.05 ns
     - asynchronous
   * - ``pclk``
     - port, east edge
     - 40 ns
     - 1.0, 0.05 ns
     - asynchronous
   * - ``scan_clk``
     - port, west edge
     - 40 ns
     - 0.4, 0.05 ns
     - shift mode only

``clk_adc`` may stop or shift its phase. The FIFO then restarts as after
an ADC reset, and the frames that saw the gap carry the restart flag.
``pclk`` may stop between accesses. ``irq`` and the configuration copy
after a core reset then wait for its next edges.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(both 1). A ``crx_clock_mux`` at the root of each domain selects
``scan_clk`` when ``test_mode`` is high. The eight flops of the FIFO's
falling-edge synchronizer are the only ones clocked on the falling edge of
``clk_core``. They sit on the ungated branch, and their output reaches a
rising-edge holding register in half a cycle. The four regional gates are
``crx_clock_gate`` instances of ``sky130_fd_sc_hd__sdlclkp_4`` with the test
enable on ``scan_en``. A region's enable rises at least one cycle before the
region's first needed edge and falls no earlier than one cycle after its
last, and a gated region reports events to ungated logic as levels that it
holds until they are taken, because a gated register keeps its value while
its clock is stopped.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Region
     - Gate
     - Enabled while
   * - FE
     - ``u_gate_fe``
     - ``RUN`` is set in the core or a frame is timed, and for 32 cycles
       after frame timing stops
   * - GA
     - ``u_gate_ga``
     - group A captures, transforms, reports a peak, or has an APB read pending
   * - GB
     - ``u_gate_gb``
     - the same for group B
   * - SL
     - ``u_gate_sl``
     - a group reports a peak, until the interpolation and loop end; while
       ``rec_valid`` is high; while an APB status access is pending; and
       while ``RUN`` has been set again and waits for a stopped run to drain

Resets
------

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer. With ``test_mode`` high the reset wrapper passes
the pin straight through, and the reset pins are held deasserted during
shift, so shifting never clears a domain.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_core_n``
     - 12 ``clk_core`` cycles
     - Stops the receiver, empties the record queue, clears the shadows of
       the configuration and all core state. The FIFO write side sees the
       read side stop and stops. The APB side sees the core unavailable,
       answers core accesses with ``pslverr``, and copies the whole
       configuration into the core once its reset ends. The receiver
       restarts after that copy if ``RUN`` is set.
   * - ``rst_adc_n``
     - 8 ``clk_adc`` cycles
     - Clears the pin registers and the FIFO write side. The read side sees
       the write side stop, delivers no word, and restarts the FIFO once
       the write side runs again, recentring its fill and measuring the
       new start's latency. Frame timing goes
       on, the frames that saw the gap carry the restart flag, and the loop
       holds for them.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Returns the registers to their reset values and ends an unfinished
       access. The core sees the request fall and drops any access that it
       has not answered. Once the reset ends, the APB side copies the
       (reset) configuration into the core, which stops the receiver.

The minimum lengths cover the two synchronizer stages on the far side and
one cycle of margin: a reset of the core is seen by the APB side within
three ``pclk`` cycles (nine core cycles), a reset of the ADC side by the
core within three core cycles, and a reset of the APB side by the core
within one ``pclk`` cycle.

Crossings
---------

Every crossing has a ``set_max_delay`` of at most 10 ns and a false path
for hold.

* FIFO pointers: Gray-coded, write to read and read to write, through
  ``crx_sync``. The write pointer enters ``clk_core`` twice, through a
  rising-edge ``crx_sync`` for the read control and a falling-edge one
  for the fill measurement. The FIFO words are held data, read through
  the read pointer.
* FIFO run levels: the read side sends ``rd_run`` and the write side sends
  ``wr_run``, each through ``crx_sync``. The write side writes only while it
  sees ``rd_run`` high and holds its pointer at zero while it is low. The
  read side raises ``rd_run`` only after it has seen ``wr_run`` low for
  seven cycles in a row, and clears its pointer then, so both sides start
  at zero. Reads start when the synchronized fill reaches three words.
  Each side sees the other's pointer about three words late, so this
  centres the true fill in the eight entries, with three words of drift
  to either limit. A synchronized fill that leaves the range of 1 to 7
  words, or ``wr_run`` falling, stops the read side, which drops
  ``rd_run`` and starts again. The write side drops ``wr_run`` by itself
  when it sees more than eight words unread. In steady state a word takes
  six ``clk_core`` cycles from its ``clk_adc`` pin register to the FIFO
  output, five to seven at clock edges within 100 ps of one another.
* APB to core: a four-phase request and acknowledge. The APB side holds a
  command (configuration copy, status, peak or ``FIFO`` read, clear,
  spectrum read with its bin) stable while the request is high; the core
  answers with held data and raises the acknowledge. The APB side raises a new request only after
  it has seen the acknowledge low.
* Core to APB: the core's availability and its sticky status bits, as
  synchronized levels.
* Resets: through ``crx_reset_sync``.

FIFO latency
~~~~~~~~~~~~

The FIFO reads only while the receiver runs. Each receiver start starts it,
clearing ``RUN`` stops it, and an ADC reset while the receiver is stopped
starts nothing.

When the rising edges of ``clk_adc`` lie within about 100 ps of those of
``clk_core``, the rising-edge synchronizer of the write pointer can resolve
either way in the cycle in which the fill reaches three. Two starts at one
phase can then begin reading one cycle apart, and the ADC-to-core latency
steps by one ``clk_core`` cycle (four samples), which moves every later
range. With only the two edges of one clock no start rule gives the same
latency at every phase, so we measure the latency of each start and report
it in the ``FIFO`` register.

The falling-edge copy of the write pointer gives a second fill,
``from_gray(falling-edge pointer) - read_pointer`` in 4 bits. At the
phases where the rising-edge copy is unsure, this one samples half a cycle
away from the ``clk_adc`` edge, so its fill is steady, and a start that
came one cycle late sees exactly one word more. The read side sums that
fill over the first 64 cycles in which the FIFO reads, counting the cycle of
the start, into ``FILL_SUM`` (9 bits). The sum runs one cycle behind the
read side, on copies of the falling-edge pointer, the read pointer and the
read controls held on the rising edge, so that only a register-to-register
path has the half cycle from the falling edge. Summed straight from the
falling-edge flops, the Gray decode, subtraction and addition missed setup
by 0.95 ns at the slow corner in run 010's tree stage. It then holds the sum and sets
``MEASURED``. Each start clears ``MEASURED``, begins a new sum and advances
``STARTS`` (8 bits, wrapping). A stop before the 64th reading cycle leaves
``MEASURED`` clear, and so does a falling-edge fill of zero or over seven,
which is seen only while the write side stops and clears its pointer. In steady state the falling-edge fill is three or
four words, so a sum is 192 or 256, and a change of 64 between two starts
is one cycle of latency. The software rule is in the interface document.

One case is left open. When the rising edges of ``clk_adc`` lie near the
falling edges of ``clk_core``, as seen at the synchronizers, the
falling-edge copy is the unsure one. The start decision is then steady and
the latency does not move, but the summed fill can change by one word, and
so the sum by 64, whenever the phase lies on different sides of the falling
edge at two starts, which a drift of a few hundred picoseconds can do. The
register cannot tell this case from a real step, and it is not resolved;
design review rows 20 and 21 give the cases and the fixes that are not
built. Both pointer copies are held to 2.5 ns from the write side, so that
their windows stay about half a cycle apart. The eight falling-edge flops
are left out of the scan chains, since behind a rising-edge flop a
falling-edge flop would take the bit just shifted in.

Which ADC word is stored first is set by the write side's synchronizer of
``rd_run``, which can also resolve either way at these phases. That moves
frame 0 by one word against the ADC's samples, but frame 0 then starts one
``clk_core`` cycle later too, and a range is measured against frame time,
so only the latency that ``FILL_SUM`` reports moves a range.

Memories
--------

The eight banks are ``sky130_sram_1kbyte_1rw1r_32x256_8``, each inside a
``crx_sram`` wrapper. Port 0 (read-write) takes capture and FFT writes.
Port 1 (read-only) takes FFT reads, neighbour reads and APB readout. Read
data comes after the falling edge of the SRAM clock, so ``dout1`` goes
straight into a register beside the macro, with no logic between. The 32
read registers of each bank are placed by script in the rows from 12 um
north of its ``dout1`` pins, each as near its own pin as the rows allow. An FFT
stage starts reading only after the previous stage's last write, so a bank
is never read and written at one address in the same cycle.

Electrical limits
-----------------

Each class of pin has its own slew limit, set in the constraints before
layout and held at the slow and the fast corner in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Pins
     - Slew
     - Reason
   * - Standard-cell pins
     - 1.5 ns
     - The cells' delay and slew tables end at 1.5 ns at every corner, so
       a larger slew would be timed by extrapolation. At 13.333 ns, a slew
       of 1.5 ns costs no more than a cell delay, which setup counts.
   * - Clock paths
     - 0.5 ns
     - The trunk keeps 0.45 ns at each buffer at the slow corner, and the
       leaf trees are built for the same. A slew spread between sinks
       enters the skew, which the 0.5 ns region limit bounds.
   * - SRAM inputs
     - 0.5 ns
     - The SRAM's Liberty holds its inputs to 0.5 ns. It caps the address
       and mask inputs at 0.04 ns, the last point of its tables, which no
       driver meets at the slow corner, so the flow's copy of the view drops
       that cap and gives every input pin a limit of 0.5 ns of its own (the
       view's 0.5 ns default is not a pin limit that repair reads).

Capacitance limits are the Liberty's. The sign-off command checks cell pins
and clock paths against these limits, but it holds the SRAM's address and
mask inputs only to the design-wide 1.5 ns. ``scripts/slew_report.tcl``
therefore reads every clock-tree pin and every SRAM input on the routed
layout at both corners and in both modes, and fails where one is over
0.5 ns.

Repair aims at 70% of each limit before routing, because the extracted
slews of run 009 came out a median 1.38 times their placement estimates.

Clock trunk
-----------

``clk_core`` enters on the west edge just south of the PLL keep-out. The
root cluster in the pocket below the keep-out holds the scan mux, the root
buffer, the four regional gates and the ungated branch that clocks the
sequencer, the synchronizers and the register shadows. Each gate drives a
buffered trunk placed by script in the channels, and the tree builder builds
only the leaf trees below the trunk taps.

The targets at the slow corner are an arrival of about 0.9 ns at the gates,
within 150 ps of one another, and 3.0 to 3.6 ns at every flop and SRAM clock
pin. Each region gets a window of at most 0.45 ns inside that range, so the
insertion stays under 3.8 ns, the skew under 0.7 ns across the domain and
under 0.5 ns within a region. At least 85% of the ``clk_core`` flops sit
behind the four gates.

The gate enables come from sequencer registers clocked about 2.5 ns after
the gates, which leaves 13.333 - 2.5 - 0.4 = 10.4 ns for clock-to-output,
wire and gate setup. The sequencer sits in the root cluster to keep that
wire short, and the enable paths carry no exception.

Floorplan
---------

The outline is a 3:2 rectangle whose area makes the synthesized cells plus
the eight macros fill 46% of the core, the PLL keep-out included. The PLL
keep-out is the 340 um square at the north-west corner (320 um plus a 20 um
halo), with a hard placement blockage and routing blockages on li1 to met3;
the power grid leaves it clear too.

Each bank group is one row of four macros, all R0, so port 0 faces south
towards the group's engine and port 1 faces north towards a read band.
Channels between macros are 90 um in row A and 60 um in row B (never below
40 um), and every macro has a channel on its west side, since its address
and port-0 select pins are met3 pins on that edge. Row A's channels are the
wider ones because group A's read crossbar sits above the row and its 128
registered points cross to engine A through them. Row A (north) starts at x = 400 um, 60 um east of
the halo. Row B leaves a 60 um channel at the west edge. Interpolation,
loop, record queue and APB sit in a column at the east end, beside their
pins. The ADC pins are on the south edge, west of the centre; the record
and APB pins on the east edge; the core clock, reset and test pins on the
west edge below the keep-out.

Row A's top edge leaves a read band of at least 60 um below the north
edge. The band between the rows is 400 um deep. It holds engine A and, along
row B's north edge, group B's read crossbar. Only met1 and met3 run east to
west, and the banks block both, so a 300 um band overflowed at global
route. Every gap of a row narrower than 150 um (the channels and the end
channels) carries a soft placement blockage, so that it keeps its tracks for
wires. Both ends of each inner channel of row B carry a soft blockage too,
40 um deep and 20 um wider than the channel on each side, so that the
points of group B's read crossbar, which cross the row to engine B, can fan
out at the channels' mouths. Global
placement keeps each engine's butterfly, rotator and write crossbar south of
its own row, west of the east edge of bank 2, with engine A's peak search,
and puts group B's read crossbar and bank registers in the band with
engine A; tie cells stay beside the pins that they hold. The capture
unit's 64 pin registers are placed by script two rows above the south edge,
each as near its ``adc_data`` pin as the rows allow, so that every ADC
input reaches its register within a few microns and the wire to the FIFO
starts at a register's output.

The grid uses met1 rails and met4 and met5 straps, with the macros joined
from met5. Signals use li1 to met4, li1 at a tenth of its tracks and only
inside the rows: li1 is blocked over the banks, the keep-out and every strip
that no row covers, such as the 2 um halo at a bank's edge, where the router
otherwise ran li1 wires up to 400 um long. The
filler cells are placed before detailed routing so that the router sees
their li1 rails.

Sizes
-----

The requirements estimate about 38,000 cells, and the units' own estimates
add up to about 44,000. The first synthesis of the full block gives 83,638
cells and 552,600 um2 of cell area at the slow corner, so the planned size
is corrected to about 84,000 cells, and the size limit is a ceiling of
168,000 cells, twice that figure. The
groups take 50,478 of them, since each engine's nine 17 x 16 multipliers
finish a butterfly every cycle in two stages; the mixer's sixteen 8 x 8
products take 8,976 (run 001 in the run records). The design is never padded
or cut to reach a figure.

N is 256. The count is the same with the RTL parameter ``POINTS`` at 64,
because the banks are fixed macros and the datapath does not depend on N,
so the size rule does not separate the two values and the planned 256
stands, with 64 points as the run-time choice ``CTRL.SHORT``.

The outline follows from the cell area. With 552,600 um2 of cells and
1,525,700 um2 of macros at 46% of the whole core, the core is 4,518,000 um2,
which as a 3:2 rectangle is 2,603.25 x 1,735.5 um. The die area is held to
at most 4,518,000 um2 from then on.

RTL freeze
----------

The RTL was first frozen at commit 83f774e. Three changes followed. The
first, with design review row 16 as its reason, added the FIFO's
falling-edge synchronizer, its fill measurement and the ``FIFO`` register
(commits 3c0652d to a43e2db). The second, with the failing bench tests
``spectrum_size``, ``restart_record``, ``restart_size`` and
``restart_twice`` as its reason, reads each spectrum at its own size and
keeps a stopped run's last record and its correction apart from the new
run (commits c7d18f6, 0d98399 and 9f2cecf, the last a comment). The third,
with the failing bench tests ``restart_early`` and ``restart_cut`` as its
reason, starts the receiver only once a stopped run has drained (commit
0d0ecce). The RTL is frozen again at commit 0d0ecce, the last change to
``rtl/``. Coverage is part of the continuous integration. A later change
to the RTL needs a reason from a report, a review finding or a failing
test, and is named in the run records.
