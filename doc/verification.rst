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
     - all pass, 9 to 12 s of simulation
     - ``signoff run --only design,bench``
   * - Coverage
     - 99.7% of lines, 98.7% of branches
     - ``signoff run --only coverage``
   * - Gate-level simulation
     - every run passes on the synthesized and the placed netlist, from
       three random starts and from all ones (run 003)
     - ``signoff run --only gatesim``
   * - Mutants, 30 over all modules
     - 29 caught, 1 proved equivalent
     - ``signoff run --only mutants``
   * - Mutants, 20 in control logic
     - 17 caught, 3 survivors
     - ``signoff run --only mutants``

FIFO starts
-----------

The ``phase`` run starts the receiver at five phases of ``clk_adc``, near
the rising and the falling edges of ``clk_core`` and at one random phase,
and checks that the latency moves by at most one cycle. It then checks the
``FIFO`` register at six more starts at N = 64: five through ``RUN`` with
the rising edges of ``clk_adc`` 40, -60, 20, -30 and 70 ps from those of
``clk_core``, and one after an ADC reset at 70 ps. For each start the bench
measures the latency from the last down-chirp word at ``adc_data`` to
``rec_valid``, as it does for every record, and reads ``FIFO`` until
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

Surviving mutants
-----------------

The draw after the FIFO change (the continuous integration at commit
7b99f75, RTL of commit a43e2db) leaves one survivor over all modules and three in control logic.
Mutants 17 and 100 are those of the earlier draw, each simulated against
the unchanged design on all twelve runs with every port compared in every
cycle: neither changes a behaviour that the specification binds. Mutants
107 and 109 are new in this draw. They sit on the lines of the earlier
survivors 106 and 108, but they are other changes, and they have not yet
been simulated port by port, so they stand as open misses.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - What it does at the ports
   * - 17
     - ``crx_record.sv`` line 39, the clear acts on two SL edges
     - The same as a clear one core cycle later, still before the
       acknowledge; the order of a clear and an event in one cycle is free.
   * - 100
     - ``crx_interp.sv`` line 111, ``busy`` stuck at 1
     - Keeps the SL clock running. A record can come one cycle earlier,
       which the latency rule allows.
   * - 107
     - ``crx_sequencer.sv`` line 368, the condition of group B's capture
       tail count inverted
     - Not yet analysed; open.
   * - 109
     - ``crx_interp.sv`` line 181, the divide-end condition of the weak
       flag inverted
     - Not yet analysed; open.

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
