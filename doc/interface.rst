Ratsnake-CRX interface
======================

This page gives what can be seen at the pins of ``crx``: the ports, the
APB registers, the range record, and the outcome wherever two requests meet
on one resource. Every number that a testbench needs is here or in the
specification's arithmetic section, and nowhere else.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output sees
20 fF. Data ports are registered at the pins on their own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - own
     - Core clock, 75 MHz, from the chip PLL (west edge)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, low active, asserted asynchronously
   * - ``clk_adc``
     - in
     - 1
     - own
     - ADC forwarded clock, 75 MHz, unknown phase (south edge)
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - ADC-side reset, low active
   * - ``adc_data``
     - in
     - 64
     - ``clk_adc``
     - Four complex samples per cycle, lane 0 oldest (see below)
   * - ``rec_data``
     - out
     - 64
     - ``clk_core``
     - Range record at the head of the record queue
   * - ``rec_valid``
     - out
     - 1
     - ``clk_core``
     - The queue holds a record
   * - ``rec_ready``
     - in
     - 1
     - ``clk_core``
     - The receiver takes the head record in this cycle
   * - ``pclk``
     - in
     - 1
     - own
     - APB clock, 25 MHz (east edge)
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid while ``pready`` is high in the access phase
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Ends the access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - The access ended without effect (see below)
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, a level
   * - ``scan_clk``
     - in
     - 1
     - own
     - Shift clock, 25 MHz, used only with ``test_mode`` high
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable; also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - Chain outputs (held low in the RTL; the chains are stitched in layout)

ADC word
~~~~~~~~

Lane ``k`` (0 to 3) occupies ``adc_data[16k+15:16k]``, with I in the upper
byte and Q in the lower byte, both two's complement. Lane 0 is the oldest
sample of the word, so the sample stream is lane 0, 1, 2, 3 of word ``w``,
then lane 0 of word ``w + 1``.

APB
~~~

The port follows AMBA APB with wait states and error response. ``pready``
and ``pslverr`` are low outside the access phase, and both are low while
``presetn`` is asserted, so no access completes during the APB reset.

Registers in the ``pclk`` domain (the configuration) are read at once,
except that an access in the first two ``pclk`` cycles after ``presetn``
ends waits, with ``pready`` low, until the port leaves reset. A
write to them completes after the new configuration has been copied into
the core, which takes about 12 ``pclk`` cycles. Registers marked *core*
are read from the core through a request and acknowledge handshake and
complete when the core answers, in at most about 100 ``pclk`` cycles during
a transform.

An access marked *core* ends with ``pslverr`` high, no effect and
``prdata`` zero while the core is unavailable: from the assertion of
``rst_core_n`` until the configuration has been copied into the core after
its reset. A configuration write while the core is unavailable completes
without error and reaches the core with that copy. A write to a read-only
register and a read of ``CLEAR`` have no effect and end at once without
error, also while the core is unavailable. Addresses that are not listed
read zero and ignore writes, without error. Bits outside a register's
fields read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0x00000000
     - [0] ``RUN`` receiver runs. [1] ``LOOP`` loop corrects the replica.
       [2] ``FREEZE`` holds the last completed pair for readout.
       [3] ``SHORT`` N = 64 instead of 256. [6:4] ``DELAY_SHIFT``,
       [10:8] ``CARRIER_SHIFT`` loop gains as right shifts.
       [16] ``IRQ_RECORD``, [17] ``IRQ_OVERFLOW`` interrupt enables.
   * - 0x004
     - ``GUARD``
     - rw
     - 0
     - [11:0] guard interval G in ``clk_core`` cycles
   * - 0x008
     - ``RATE``
     - rw
     - 0
     - [23:0] chirp rate r, two's complement, in phase units per sample
       squared (full circle 2^32)
   * - 0x00C
     - ``START_UP``
     - rw
     - 0
     - [31:0] replica frequency at the first up-chirp sample, phase units per sample
   * - 0x010
     - ``START_DOWN``
     - rw
     - 0
     - [31:0] replica frequency at the first down-chirp sample
   * - 0x014
     - ``WEAK``
     - rw
     - 0x00040
     - [16:0] threshold on the interpolation denominator M0 + M1
   * - 0x020
     - ``STATUS``
     - r, core
     - 0
     - [0] ``RUNNING`` frames are being timed. [1] ``OVERFLOW`` a record was
       dropped (sticky). [2] ``RESTART`` a frame saw a FIFO gap (sticky).
       [3] ``RECORD`` a record was formed (sticky). [7:4] sequence number of
       the last record formed, dropped or not. [31:16] dropped records,
       saturating at 0xFFFF. Bits 7:4 and 31:16 change in the cycle in
       which a record enters the queue or is dropped. A read returns them
       as the core holds them when it takes the read.
   * - 0x024
     - ``CLEAR``
     - w, core
     - \-
     - Write 1 to clear: [1] ``OVERFLOW``, [2] ``RESTART``, [3] ``RECORD``,
       [4] the dropped-record count. Reads zero.
   * - 0x028
     - ``PEAK_UP``
     - r, core
     - 0
     - Up-chirp peak of the last record formed, dropped or not: [7:0] bin
       k, [11:8] sequence number, [12] weak, [31:16] magnitude M0. It
       changes in the cycle in which a record enters the queue or is
       dropped. A read returns it as the core holds it when it takes the
       read.
   * - 0x02C
     - ``PEAK_DOWN``
     - r, core
     - 0
     - Down-chirp peak of the last record formed, dropped or not, fields
       and updates as ``PEAK_UP``
   * - 0x030
     - ``FIFO``
     - r, core
     - 0
     - [8:0] ``FILL_SUM`` sum, in words, of the FIFO fill seen through the
       falling-edge synchronizer over the first 64 reading cycles of the
       last FIFO start, its own first cycle included. [15] ``MEASURED``
       ``FILL_SUM`` is complete for the last start. [23:16] ``STARTS`` FIFO
       starts since the core reset, modulo 256.
   * - 0x800 to 0xBFC
     - ``SPECTRUM_UP``
     - r, core
     - \-
     - Bin k = ``paddr[9:2]`` modulo N of the readout up-chirp spectrum, N
       being the size of the spectrum shown: [31:16] I, [15:0] Q
   * - 0xC00 to 0xFFC
     - ``SPECTRUM_DOWN``
     - r, core
     - \-
     - The same for the readout down-chirp spectrum

``SHORT``, ``RATE``, ``START_UP`` and ``START_DOWN`` must be changed only
while ``RUN`` is 0. The core takes ``SHORT`` when the receiver starts,
which waits after ``RUN`` rises until a stopped run has drained (see the
specification, Frame schedule), and ``GUARD`` at the start of each frame. A change of ``WEAK``, ``LOOP`` or the
shifts while ``RUN`` is 1 applies to every frame that starts after the
write completes. A frame in progress may use the old or the new value, for
each chirp and field on its own.
Shifts of 1 or more are recommended, see the specification's loop section.

The ``FIFO`` register lets software follow the ADC-to-core latency, which
can settle one ``clk_core`` cycle apart at two FIFO starts (see the
specification's FIFO latency section). At the start used for the range
calibration, software reads ``STARTS`` before it sets ``RUN``, waits until
``STARTS`` has moved and ``MEASURED`` is set, and keeps that ``FILL_SUM``.
Whenever ``MEASURED`` is set later, the latency differs from the calibration
start by

``round((FILL_SUM - FILL_SUM at calibration) / 64)``

``clk_core`` cycles, whether or not ``STARTS`` has moved, since a core reset
alone clears ``STARTS``. A positive value means that the words now reach the
core later, and that many cycles of four samples are subtracted from each
range. For example, a calibration sum of 192 and a later sum of 256 mean one
cycle more latency.

The rule is exact while the rising edges of ``clk_adc``, as seen at the
synchronizers, lie near those of ``clk_core``. Near ``clk_core``'s falling
edges the falling-edge copy decides instead, and the sum can change by 64
with no latency step, for example when the phase drifts across a falling
edge between two starts. A sum other than 192 or 256 is seen only there,
and the latency is then steady, so no correction is applied for it. A
change of exactly 64 between two starts cannot be told apart from a step
(see the specification). The register does not say which records a
new sum belongs to. A record whose frame started before the FIFO start
carries the old latency, and a FIFO gap that falls inside a guard interval
flags no frame, so a record that leaves after ``MEASURED`` is set can still
belong to the old latency. This is open.

``irq`` is high while ``RECORD`` and ``IRQ_RECORD`` are both set, or
``OVERFLOW`` and ``IRQ_OVERFLOW`` are both set. It follows the core's
sticky bits within 8 ``pclk`` cycles and is low while ``presetn`` is
asserted.

Range record
------------

One record is formed for each frame, a fixed number of cycles after the
frame's last down-chirp word (see the specification's Frame schedule). The
record and the replica correction that it
carries are formed in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [19:0]
     - delay
     - Measured delay as a beat frequency, two's complement, in 1/256 bin:
       the frame's delay setting plus its delay error
   * - [39:20]
     - carrier
     - Measured carrier offset, same unit: setting plus carrier error
   * - [47:40]
     - up bin
     - Peak bin k of the up-chirp spectrum (0 to N - 1)
   * - [55:48]
     - down bin
     - Peak bin k of the down-chirp spectrum
   * - [59:56]
     - sequence
     - Frame number since the receiver started (frame 0 first), modulo 16
   * - [60]
     - weak
     - Either chirp's interpolation denominator was below ``WEAK``
   * - [61]
     - restart
     - The FIFO delivered no word in some cycle of the frame's two symbols
   * - [62]
     - hold
     - The loop held its setting (weak, restart or ``LOOP`` clear)
   * - [63]
     - \-
     - Zero

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests that can meet
     - Outcome
   * - SRAM port 1 of a bank
     - FFT read, peak neighbour read, APB spectrum read
     - FFT and neighbour reads never overlap. Either one wins over the APB
       read, which waits for the next free cycle. The APB read returns the
       bin as it is when the core performs it.
   * - SRAM port 0 of a bank
     - capture write, FFT write
     - Never in the same cycle: a group captures and transforms at
       different times.
   * - SRAM, one address
     - port 0 write and port 1 read in one cycle
     - Never happens: a stage reads only after the previous stage's last
       write, and capture goes to a slot that no reader uses.
   * - Readout window
     - APB read and the completion of a transform
     - With ``FREEZE`` clear the window shows the spectrum that was last
       completed when the core performs the read, so a sequence of reads
       can span two frames. With ``FREEZE`` set it shows the pair that was
       last completed when the core took the bit, until the bit is cleared.
       Until a group has completed a transform after power-up or a core
       reset, its window content is not specified, and so is that of a
       ``FREEZE`` taken before the first pair completes.
   * - Record queue
     - new record and a pop in one cycle
     - A queue holding two records drops the new one, even when the head
       leaves in the same cycle. The drop sets ``OVERFLOW`` and counts. A
       pop and a push into a queue holding one record both take effect.
   * - Sticky status
     - a ``CLEAR`` and a record or drop in the same cycle
     - The order is free: the new event may survive the clear or not.
   * - Record queue
     - ``rst_core_n``
     - The queue empties and ``rec_valid`` falls at once.
   * - APB handshake
     - a new access and an unfinished one after ``presetn``
     - The core drops the unfinished one when its synchronized request
       falls. A new request is raised only after the acknowledge has been
       seen low, so no old answer completes a new access.
   * - APB and configuration
     - a configuration write and an access to the core
     - Served in APB order; the APB port takes one access at a time.
   * - FIFO
     - ADC write and core read
     - Each side runs only when it sees the other side run. The order of
       words is kept; a gap shows as zero samples and flags the frame.
   * - ``FIFO`` register
     - an APB read and a FIFO start or summed cycle in one cycle
     - The core takes all three fields from one cycle, so they always
       belong together. A start or sum step in the cycle in which the core
       takes the read shows in the next read.
