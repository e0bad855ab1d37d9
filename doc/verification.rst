Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/crx_tb.sv``, written from the specification and the reference model
``model/crx_model_pkg.sv``. The bench finds the unknown alignment between
the ADC stream and the core's frame 0 by trying word offsets until the
model's first record matches, then compares every record and both peak
registers bit for bit. Its twelve runs are listed in ``design.json`` and
in the design review table. The sign-off command runs them on the RTL
(``bench``), measures coverage and draws mutants.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, twelve runs on the RTL
     - all pass at commit 99765da, 17.4 s of simulation (206 s with the
       build, four runs at a time beside a layout run)
     - ``signoff run --only design,bench``
   * - Coverage
     - 99.5% of lines, 98.6% of branches at commit 99765da
     - ``signoff run --only coverage``
   * - Gate-level simulation
     - every run passes on the synthesized and the placed netlist, from
       three random starts and from all ones (run 003)
     - ``signoff run --only gatesim``
   * - Mutants, 30 over all modules
     - 28 caught, 2 survivors at commit 99765da (one more proved equivalent
       and drawn again)
     - ``signoff run --only mutants``
   * - Mutants, 20 in control logic
     - 18 caught, 2 survivors at commit 99765da (one more proved equivalent
       and drawn again)
     - ``signoff run --only mutants``

FIFO starts
-----------

The ``phase`` run starts the receiver at five phases of ``clk_adc``, near
the rising and the falling edges of ``clk_core`` and at one random phase,
and checks that the latency moves by at most one cycle. It then checks the
``FIFO`` register at six more starts at N = 64: five through ``RUN`` with
the rising edges of ``clk_adc`` 40, -60, 20, -30 and 70 ps from those of
``clk_core``, and one after an ADC reset at 70 ps. For each start the bench
measures the latency from the cycle that drives the last down-chirp word
at ``adc_data`` to ``rec_valid``, as it does for every record (one cycle
more than the specification's count, which starts at the registering
edge), and reads ``FIFO`` until
``MEASURED`` is set. Sign-off takes at most twelve runs, so these starts
are part of ``phase``, and ``+test=fifo_start`` runs them alone.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - The run fails when
   * - ``STARTS``
     - it does not advance by exactly one at each start
   * - ``MEASURED``
     - it is not set within 40 reads after a start
   * - ``FILL_SUM``
     - the latency change since the first start differs from
       round((FILL_SUM - first FILL_SUM) / 64) at any start
   * - Latency step
     - no start changes the latency, because the run then never reached the
       case that the register measures
   * - Held value
     - the register changes while the receiver runs, changes after a write,
       or has bits set outside its fields

The ``reset_lengths`` run also expects ``FIFO`` to read zero after core
resets with ``RUN`` clear. Near the falling edges of ``clk_core`` the
interface gives no rule for ``FILL_SUM``, so the bench compares it only at
the six starts above.

In the RTL simulation a synchronizer flop takes a new pointer whenever
``clk_adc`` rises first, so the side of the edge decides the start. The
starts at -60 and -30 ps read one cycle earlier than the others (139
against 140 cycles, ``FILL_SUM`` 192 against 256). Metastability is not
modelled, so two starts at one phase always agree.

Readout after a size change
---------------------------

The ``spectrum_size`` test runs the receiver at N = 256, 64, 256, 64 and
256 (``GUARD`` 200, loop off), clearing ``RUN`` in a guard interval. After
the second and third starts it reads one ``SPECTRUM_UP`` and one
``SPECTRUM_DOWN`` bin with ``FREEZE`` clear before the new run's first
transform of that group can end, and after the fourth and fifth it reads
the pair frozen in the run before at bins k, k + 64, k + 128 and k + 192,
each read compared with bin ``paddr[9:2]`` modulo N of the model's spectrum
that the window shows. Sign-off takes at most twelve runs, so ``readout``
ends with this test, and ``+test=spectrum_size`` runs it alone.

Quick restarts
--------------

These tests stop the receiver and start it again before the stopped run has
finished. Sign-off takes at most twelve runs, so all five are part of
``reset_adc``, and ``+test=NAME`` runs each alone, with ``+case=K`` for one
case of the first four.

The bench follows the start rule of the specification's frame schedule. A
start waits until the stopped run has drained, so frame 0 of the new run
begins with the first FIFO word after that, at most one record latency after
the stopped run's last symbol. Frame 0 is then an ordinary frame, and every
test compares the new run with the model from frame 0 on, started from the
setting (0, 0), with frame 0's correction used by the frames after it. The
stopped run's last record must leave after the start and ahead of the new
run's, with its own sequence number, setting, flags and peak registers,
within the 480-cycle latency limit, and ``OVERFLOW`` and the drop count must
stay zero.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it drives and checks
   * - ``restart_record``
     - Clears ``RUN`` 20 cycles into a 200-cycle guard and sets it again 20
       to 280 cycles later, before that frame's record is formed, at N = 64
       and 256 with ``LOOP`` set and clear (cases 1 to 6).
   * - ``restart_size``
     - The same stop at N = 64 with both peaks at negative beats and
       ``SHORT`` cleared by the start, so the stopped frame's peaks must
       still be read as signed at 64 points (case 1). Then ``RUN`` is
       cleared inside an up-chirp at N = 256 with ``LOOP`` set and set again
       40 cycles after that symbol ends, while group A still transforms it.
       That up-chirp must pair with nothing (case 2).
   * - ``restart_early``
     - Clears ``RUN`` 1 or 40 cycles into a 200-cycle guard, so that the
       core takes it within about the first 50 cycles, and sets it again at
       once with ``LOOP`` set and both shifts 1. Cases 1 and 2 go from
       N = 256 to N = 64, where the new run's first up-chirp could be
       transformed before the stopped frame's down-chirp. Case 3 goes from
       64 to 256, cases 4 and 5 keep 256 and 64.
   * - ``restart_cut``
     - Clears ``RUN`` 65 (N = 256, case 1) or 60 (N = 64, case 2) cycles
       before the end of a down-chirp and sets it again at once, while the
       cut symbol is still timed. The cut frame's record must carry the
       restart flag and hold. The core takes the stop at a cycle that the
       bench cannot see, so the model runs the frame with its words lost
       from each of the 30 or so words around the write, and the record and
       both peak registers must match one of these cut points.
   * - ``restart_twice``
     - Sets, clears and sets ``RUN`` again while the ADC side is held in
       reset, before the stopped frame's record is formed, and expects the
       stopped frame's record and the last run to start from (0, 0).

``reset_adc`` also stops the receiver late in an up-chirp with ``LOOP``
clear and starts it 40 cycles after that symbol, and compares the new run
from frame 0 on. For every start that waits, the window in which the bench
searches for frame 0 reaches one record latency (356 or 139 cycles, at the
stopped run's N) plus 40 words past the end of the stopped run's last
symbol, and the transmitted frame 0 is placed at that latency so that its
beats stay in band. Each case prints the measured wait, from the end of that
symbol at ``adc_data`` to frame 0's first word.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measured with the start that waits for the drain
     - N = 256
     - N = 64
   * - Wait after a stop in a guard or a down-chirp
     - 358 to 359 cycles
     - 141 to 142 cycles
   * - Wait after a stop in an up-chirp
     - 355 cycles
     - \-
   * - Stopped frame's record latency, from the cycle that drives its last
       (or nominal last) down-chirp word
     - 356 to 357 cycles
     - 139 to 140 cycles

On the RTL of commit 283f45a, which starts as soon as no symbol is timed,
``restart_early`` cases 1 and 2 and both ``restart_cut`` cases fail. In each
the first record after the start has sequence number 0, and the stopped
frame's record never leaves. ``restart_early`` cases 3 to 5 pass there, with
frame 0 starting 41 cycles after the stopped frame's down-chirp.
``reset_adc`` also fails there at its first quick restart, whose frame 0
pairs the stopped up-chirp with its own down-chirp. With the sequencer that
waits for the drain, all twelve runs pass in 18.8 s of simulation (76 s with
the build), ``reset_adc`` taking 7.3 s of it.

Surviving mutants
-----------------

The mutant check at commit 99765da (the RTL of the drained receiver start,
with its tests) draws a different set from the RTL of that commit and
leaves mutants 17 and 27 over all modules and mutants 107 and 109 in
control logic, at the line numbers below. It took 568 s. Mutant 100 of the
earlier draws (``crx_interp.sv``, ``busy`` stuck at 1) is caught now, since
a busy interpolator holds the receiver start.

At commit ea6b0c4 mutants 17, 107 and 109 were each simulated against the
unchanged design on the twelve runs of that time, with a second instance of
the design, carrying the mutant, driven by the same bench and every output
port of the two compared in every cycle. No run showed a difference at any
port. That comparison bench is not kept, since the sign-off bench must hold
the design exactly once, and it was not repeated with the tests added
since. Mutant 27 is new in this draw and was not simulated in such a
comparison. Its entry below is reasoning from the RTL only. None of the
four changes a behaviour that the specification binds, so the bench has no
check to add for them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - What it does at the ports
   * - 17
     - ``crx_record.sv`` line 39, the clear acts on two SL edges
     - The same as a clear one core cycle later, still before the
       acknowledge. The order of a clear and an event in one cycle is free.
   * - 27
     - ``crx.sv`` line 295, group A's point valid also set for down-chirp
       points
     - Group A writes a point only while its capture is open (idle, or
       collecting or reporting a peak) and either capturing or at point 0.
       A down-chirp's point 0 always comes two cycles after the up-chirp's
       last point, which starts group A's transform, so group A never takes
       a down-chirp point. It would only if group A's previous report were
       still waiting when the up-chirp ends, a frame after that report was
       made, while the interpolator takes a report within about 40
       cycles.
   * - 107
     - ``crx_sequencer.sv`` line 380, the condition of group B's capture
       tail count inverted
     - The count leaves zero in the first cycle after the core reset and
       never returns to it, so ``u_gate_gb`` stays enabled and group B is
       clocked in every cycle. Group B's registers keep their idle values
       while it has no work, so nothing changes at the ports except that a
       ``SPECTRUM_DOWN`` read which finds group B idle is answered one core
       cycle sooner, which can end the access one ``pclk`` cycle sooner.
       The interface bounds that answer only by about 100 ``pclk`` cycles,
       and clock activity cannot be seen at the ports, so this mutant costs
       power alone.
   * - 109
     - ``crx_interp.sv`` line 192, the divide-end condition of the weak
       flag inverted
     - The flag is loaded in every cycle but the first of the divide, so
       the comparison with ``WEAK`` that reaches the result is made in the
       divide's last step, eight cycles late. The denominator does not
       change during the divide, so the flag differs only when a ``WEAK``
       write while ``RUN`` is 1 reaches the core within those eight
       cycles. The interface lets a frame in progress use the old or the
       new value of such a change, so both results are allowed.

In the comparison of mutant 107 group B was clocked in 2,600 to 59,500
more core cycles per run than in the design (in ``short``, 9,273 cycles
against 5,341). In ``readout`` and both ``reset_lengths`` runs some
``SPECTRUM_DOWN`` answers left the group one cycle sooner, but ``pclk``
keeps almost exactly three ``clk_core`` periods, so at the bench's phase
this never moved ``pready``. At another phase it can end such an access
one ``pclk`` cycle sooner.

The change of mutant 109 was seen in the same comparison with one more
step, the core's copy of ``WEAK`` forced from 0x40 to 0x1FFFF in both
instances in the third cycle of a down-chirp's divide in ``workload``. The
mutant's record of that frame (frame 4) carried the weak and hold bits and
the design's did not.

Note that the design compares each chirp with ``WEAK`` at its own divide,
and the up-chirp's divide comes about 2N cycles before the down-chirp's.
A ``WEAK`` write while ``RUN`` is 1 can therefore reach the down-chirp of a
frame and not its up-chirp, which the ``PEAK_UP`` and ``PEAK_DOWN`` weak bits would
show. If "takes effect from a frame" in the interface is meant to bind both
chirps of a frame to one threshold, the design does not keep it. No run
writes ``WEAK`` while ``RUN`` is 1, and this reading is left open.

Other checks
------------

The project's own scripts cover what the sign-off command does not judge:
``scripts/four_state.sh`` (a four-state Icarus simulation of a netlist in
which no control output may be unknown after reset),
``scripts/scan_shift.sh`` (a pattern with runs of zeros shifted through all
eight chains, so every reset synchronizer holds zeros while the domain keeps
shifting), ``flow/check_floorplan.tcl`` (utilization, keep-out, pin sides,
macro orientation and channels, layers, chains) and
``scripts/clock_report.tcl`` (latency and skew per region and gate, gated
share and gate enable setup). Their results are in the run records.

The SRAM model reports a write and a read of address 0 in one cycle at the
first clock edge of every run, while the reset is asserted and before the
selects' reset has acted in simulation. It has no effect on any result.
