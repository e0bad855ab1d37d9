Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the
plan and reported only faults that they could show. Each row gives the
failing case, its severity, the fix that the specification now holds, and
the bench run (``+test=NAME`` of ``tb/crx_tb.sv``) or flow run that covers
it. Rows 14 to 19 come from a second reading of the plan and the
requirements, in which nothing was run. Rows 20 to 27 come from a review of
the FIFO latency measurement (row 16's fix), which read only the
requirements and the changed sections of the specification and the
interface document.

.. list-table::
   :header-rows: 1
   :widths: 4 26 9 33 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The search region was enabled only after a transform, so the running
       maximum of the up-chirp's last stage was never clocked and every up
       peak was stale.
     - serious
     - Magnitude, running maximum and neighbour reads sit in each group
       (GA, GB). SL opens at each group's peak report.
     - Every run compares both peak bins (record) and magnitudes
       (``PEAK_UP``, ``PEAK_DOWN``) of every frame with the model;
       ``workload``.
   * - 2
     - A correction loaded 354 cycles after the last down-chirp sample and
       applied at the next symbol boundary split a pair, so a delay step
       showed as a false carrier error.
     - serious
     - Guard interval G (``GUARD``); the replica loads corrections only at
       a frame's first cycle.
     - ``step`` (G = 480, delay step, one setting per pair, latency at most
       480); ``workload`` (G = 0, 4N cycles per record).
   * - 3
     - Back-pressure either stalled the loop or repeated records.
     - serious
     - Corrections come from the loop's own strobe; a two-entry queue drops
       the newest record when full, with a sticky ``OVERFLOW`` and a drop
       count; SL stays on while ``rec_valid`` is high.
     - ``backpressure`` (``rec_ready`` low for three frames).
   * - 4
     - The FIFO was not recentred after a stop or a one-sided reset, and a
       reset of the write side alone made the Gray pointer jump.
     - serious
     - Run levels cross both ways; reads start only when both sides run;
       both pointers restart at zero; frames with a gap are flagged.
     - ``reset_adc``, ``phase``.
   * - 5
     - Scan shift cleared every flop of a domain through its reset
       synchronizer.
     - serious
     - The reset wrapper passes the pin through with ``test_mode`` high,
       and the reset pins are held deasserted in shift.
     - Scan shift simulation through every chain, with zeros at every
       synchronizer.
   * - 6
     - Row A flush with the keep-out's halo put its west-edge met3 pins
       under the routing blockage.
     - serious
     - Row A starts at x = 400 um with a 60 um channel; every macro keeps a
       west channel; read band A at least 60 um.
     - Floorplan check in CI; global routing with no overflow there.
   * - 7
     - In lock both beats sit near bin 0, so an up peak at bin 0 with a
       neighbour at bin 255 interpolated to 255.7.
     - moderate
     - Bins N/2 to N - 1 mean k - N; neighbours modulo N; digit reversal
       first; delay error is half of down minus up.
     - ``bins`` (beats of +0.3 and -0.3 bin around bin 0).
   * - 8
     - With one side in reset an APB access hung or returned stale data.
     - moderate
     - ``pslverr`` while the core is unavailable; a new request only after
       the old acknowledge is low.
     - ``reset_core``, ``reset_apb``, ``reset_lengths``.
   * - 9
     - With no signal the interpolation divided by zero and gave a
       full-scale correction.
     - moderate
     - Below ``WEAK`` the frame is weak and the loop holds; a zero
       denominator gives a zero offset.
     - ``bins`` (a frame with no signal and one with noise only).
   * - 10
     - The group estimate left out the multipliers.
     - moderate
     - Estimate corrected to about 44,000 cells; N set from the first
       synthesis at both sizes; never padded or cut.
     - First synthesis, recorded in the run records with cells per unit.
   * - 11
     - A window of 3.0 to 3.6 ns at every sink allows 0.6 ns within a
       region against the limit of 0.5 ns.
     - moderate
     - Each region gets its own window of at most 0.45 ns.
     - Latency and skew table per region and gate from the routed database.
   * - 12
     - N = 128 is no radix-4 size.
     - minor
     - N is 64 or 256.
     - ``short`` (N = 64) and every other run (N = 256).
   * - 13
     - The utilization definition was open.
     - minor
     - 46% of the whole core, keep-out included, as the floorplan tool
       counts it.
     - Utilization measured by the floorplan check.
   * - 14
     - Without a window, the quadratic three-point formula reads a tone
       0.4 bin above bin k as 0.18 bin, and a model with the same formula
       agrees with the RTL.
     - serious
     - Offset M1 / (M0 + M1) towards the larger neighbour, which is exact
       for an unwindowed tone.
     - Model self-check against the true tone offset; ``bins``.
   * - 15
     - With G = 0 a correction is used two frames later, and a loop that
       updates its latest state corrects the same error twice and never
       settles.
     - serious
     - Each frame keeps the setting that it used; its record and its
       correction are formed from that setting plus its error.
     - ``workload`` (G = 0, loop on, a delay offset at start).
   * - 16
     - Each FIFO start can settle one word apart, which moves every later
       range by one clock cycle unflagged.
     - moderate
     - No start rule gives one latency at every phase, so each start's
       latency is measured through a falling-edge synchronizer of the write
       pointer and reported in the ``FIFO`` register, from which software
       corrects its calibration. Near ``clk_core``'s falling edges the
       report is itself unsure, which the specification lists as open.
     - ``phase``: six starts with ``clk_adc`` 20 to 70 ps on both sides of
       ``clk_core``'s rising edges, each latency step checked against the
       register. It fails on the RTL without the register.
   * - 17
     - After a reset of ``pclk`` alone an old acknowledge could complete a
       new read.
     - serious
     - The core drops an unanswered access when its synchronized request
       falls; ``presetn`` has a minimum length of 4 ``pclk`` cycles.
     - ``reset_apb``, ``reset_lengths``.
   * - 18
     - An ADC reset in mid-frame left frame timing and the loop's
       behaviour open.
     - serious
     - Frame time counts ``clk_core`` cycles through an outage, missing
       samples are zeros, and the loop holds for a flagged frame.
     - ``reset_adc``.
   * - 19
     - A reset of one domain alone left the APB registers and their core
       copies different.
     - serious
     - After either reset the whole configuration is copied into the core;
       the core stays unavailable and stopped until then.
     - ``reset_core``, ``reset_apb``.
   * - 20
     - At calibration ``clk_adc`` rises 6.60 ns after ``clk_core``, every
       summed fill is 4 and ``FILL_SUM`` is 256. The phase drifts 130 ps
       across the falling edge, the next sum is 192, and the rule subtracts
       four samples from every range although the latency moved by 0.13 ns.
       Software cannot tell which band the phase is in.
     - serious
     - Partly fixed in the interface rule: a sum other than 192 or 256 is
       seen only in the falling band, and no correction is applied for it.
       A change of exactly 64 stays ambiguous. A third sampling phase a
       quarter cycle away, through a delay chain held by minimum and maximum
       delays, would settle it at every phase, and is not built.
     - Not covered: RTL simulation has no metastability and no drift. Open
       in ``signoff/pending`` (``fifo_start_latency``).
   * - 21
     - An ADC reset 10 cycles after a frame's last sample makes a FIFO gap
       inside the guard interval, which flags no frame. The new sum is
       measured about 95 cycles after the sample, and the frame's record,
       at the old latency, leaves about 356 cycles after the sample, so
       software corrects it by mistake.
     - serious
     - Not fixed. The interface document says that the register does not
       tie a sum to records. The fix is to carry the start count into each
       record, or to flag the next frame after every FIFO start.
     - Not covered. Open in ``signoff/pending`` (``fifo_start_latency``).
   * - 22
     - The crossings' 10 ns bound lets the two pointer copies arrive 6.6 ns
       apart, which brings the falling copy's window within about 70 ps of
       the rising one.
     - moderate
     - Both copies of the write pointer are held to 2.5 ns, so their
       windows stay at least 6.67 - 2.5 - 0.7 ns apart.
     - Sign-off timing of the crossing bounds in ``func``.
   * - 23
     - A core reset alone clears ``STARTS``, so a rule that acts only when
       ``STARTS`` has moved misses the first start after it.
     - moderate
     - The rule applies whenever ``MEASURED`` is set.
     - Interface document; the ``phase`` run compares every start with the
       first.
   * - 24
     - 256 FIFO starts between two reads make ``STARTS`` look unchanged.
     - minor
     - Covered by row 23's rule, which does not use ``STARTS``.
     - Not covered.
   * - 25
     - The Crossings section's fill margins (three words each way) do not
       add up with two-stage synchronizers, whose round trip is about four
       words.
     - minor
     - Not fixed in this change; the FIFO's margins were measured by the
       ``phase`` and reset runs, and the text stands to be recomputed.
     - ``phase``, ``reset_adc``.
   * - 26
     - A falling-edge flop behind a rising-edge one in a scan chain copies
       its predecessor, which shortens the chain.
     - minor
     - The eight falling-edge flops are left out of the scan chains; their
       fill reaches the chains through the sum registers.
     - Scan shift simulation and the floorplan check of the chains.
   * - 27
     - Wording: five to seven cycles where one phase gives two values, the
       start cycle counted in one document and not the other, and no sign
       on the correction.
     - minor
     - The interface rule gives the sign, and both documents count the
       start's own cycle. Five to seven is the range over both sides of
       the edge, and stands.
     - Not covered.
