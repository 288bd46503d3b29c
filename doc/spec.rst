..
   ===========================================================================
   spec.rst  -  Carnarvon-CORR block specification
   ===========================================================================

==============================
Carnarvon-CORR specification
==============================

1 Design
========

Carnarvon-CORR is the over-the-air synchronization correlator of the radio
unit's timing chip. It captures the received 12-bit I/Q stream at 30.72 Msps,
transforms one 1,024-sample window per repetition, multiplies the spectrum by
the conjugate of up to four candidate reference spectra, accumulates up to 64
repetitions coherently, and transforms each product back to a correlation in
the lag domain. For each candidate the peak lag is found, refined by
three-point parabolic interpolation, and its carrier phase is measured by a
CORDIC. A PI timing servo turns the selected candidates' offsets into a
frequency-control word for the clock synthesizer and a phase word for the
local NCO.

The block is built in two levels. The partition ``corr_part`` holds one
candidate and is hardened once and placed four times as ``u_part0`` to
``u_part3``. The top ``corr_top`` holds the capture path, the FFT engine, the
peak search, the servo, the packet parser and the memory BIST controller with
its test access port. The process is IHP SG13G2, and timing is closed at the
slow corner (1.08 V, 125 C) with the core clock at 115 MHz (8.695 ns).

The port and register level behaviour, the packet formats and the outcome of
every conflict are given in the interface specification
(*Carnarvon-CORR interface*). This document gives the function, the number
formats, the pipeline, the memories, the clocking and the physical plan.

2 Function
==========

2.1 Epoch
---------

An epoch is started by a start packet. Its configuration (candidate mask,
repetition count, product shifts, servo mask and gains, base frequency word
and capture spacing) is copied into working registers when it starts, so that
a write during an epoch applies to the next one. The epoch runs the phases
below in order.

.. list-table:: Phases of an epoch
   :header-rows: 1

   * - Phase
     - Repeated
     - Cycles
   * - Capture of 1,024 samples
     - once per repetition
     - 3,833 (sample rate)
   * - Forward transform, 10 stages of 512 butterflies
     - once per repetition
     - 5,240
   * - Broadcast to the masked partitions, one product each
     - once per repetition
     - 520
   * - Readback of one candidate's partial correlation
     - once per masked candidate
     - 520
   * - Inverse transform
     - once per masked candidate
     - 5,240
   * - Peak search, interpolation and phase
     - once per masked candidate
     - about 60
   * - Servo update and result packet
     - once
     - about 20

A capture may overlap the previous repetition's transform and broadcast once
the first forward stage has read the buffer (section 2.2). With the mask at
all four candidates and one repetition, the processing from the first forward
butterfly to the result packet is about 29,000 cycles, against the limit of
34,000.

2.2 Sample capture
------------------

Samples enter on ``sample_clk`` when ``smp_valid`` is high, pass an
eight-entry asynchronous FIFO with Gray-coded pointers and flop storage, and
are counted on the core side by a 10-bit sample counter. The counter starts
at 0 with the first sample after either side of the FIFO leaves reset.

A capture falls due at every sample whose counter value is 0, which is the
local sequence period of 1,024 samples (3,833 core cycles). A due capture is
taken when all of the following hold:

* an epoch is running, has not been aborted and still needs a repetition;
* the capture buffer is free, which means that the first forward stage has
  finished reading the previous capture, or that no capture is held;
* the epoch has taken no capture yet, or at least ``SPACING`` core cycles
  have passed since its previous capture started (reset value 5,800).

A due capture that is not taken while the epoch still needs one is skipped
and counted in the epoch's status (saturating at 255). The first due point
after the start is taken unless the buffer is still held.

Each captured sample is written to the capture buffer as two 16-bit values,
the sample multiplied by 8 (I in bits 15:0, Q in bits 31:16). Samples 0 to 511
of the window go to capture SRAM 0 at address *n*, and 512 to 1023 to capture
SRAM 1 at address *n* - 512.

2.3 Number formats
------------------

All data words hold a complex value as two's-complement 16-bit parts, real
(I) in the low half and imaginary (Q) in the high half. The rules below define
the arithmetic exactly, and the reference model follows them bit for bit.

* ``rnd(v, n)`` is ``floor((v + 2^(n-1)) / 2^n)``, rounding half up, for n >
  0.
* ``sat16(v)`` clamps v to -32768 and 32767.
* ``bitrev(i)`` reverses the 10 bits of a storage index.
* ``parity(i)`` is the XOR of the 10 bits of a storage index.

2.4 Twiddle factors
-------------------

The twiddle ROM holds 512 entries for k = 0 to 511, each with
``wr = floor(16384 * cos(2 pi k / 1024) + 0.5)`` and
``wi = floor(-16384 * sin(2 pi k / 1024) + 0.5)``. The ROM is a generated
case table, committed with its generator.

2.5 Forward transform
---------------------

The forward transform is a radix-2 decimation in frequency over 10 stages,
with natural-order input and bit-reversed output. In stage s (0 to 9) the
span is h = 512 >> s, and every storage index i whose bit 9 - s is clear is
paired with i + h, with twiddle index ``k = (i mod h) << s``. The butterfly is
given below, with a and b the two inputs and W = (wr, wi).

* ``a'.re = sat16(rnd(a.re + b.re, 1))``, and likewise the imaginary part.
* d = a - b, full precision.
* ``b'.re = sat16(rnd(d.re * wr - d.im * wi, 15))``.
* ``b'.im = sat16(rnd(d.re * wi + d.im * wr, 15))``.

Stage 0 reads its operands from the capture buffer (samples i and i + 512)
and every later stage from the FFT banks. After stage 9, storage index i holds
``X[bitrev(i)] / 1024``. The order of butterflies within a stage is free, and
every stage completes before the next one reads.

2.6 FFT banks
-------------

Storage index i lies in FFT bank ``parity(i)`` at address ``i >> 1``. The two
operands of every butterfly differ in one index bit, so they lie in different
banks, and each bank does one read and one write per cycle. Reading one
address j from both banks gives storage indices 2j and 2j + 1, which are the
two bins of one broadcast beat.

2.7 Product and accumulation
----------------------------

Each beat of a broadcast carries storage indices 2j and 2j + 1. Every
partition holds the reference spectrum in the same bit-reversed order, in
word j of its reference SRAM (index 2j in bits 31:0, 2j + 1 in bits 63:32).
For each of the two bins, with X the received bin, R the reference bin and s
the candidate's ``part_shift`` (0 to 15):

* ``p.re = X.re * R.re + X.im * R.im``
* ``p.im = X.im * R.re - X.re * R.im``
* ``q = sat16(rnd(p, 12 + s))`` for each part
* ``acc = q`` on the first repetition (``bc_first``), else ``sat16(acc + q)``

The accumulator of storage index 2j lies in partial bank 0 at address j, and
that of 2j + 1 in partial bank 1 at address j.

2.8 Readback and inverse transform
----------------------------------

Readback copies one candidate's partial banks into the FFT banks, word j of
both partial banks to address j of both FFT banks, with the halves exchanged
where ``parity(2j)`` is 1. The inverse transform is a radix-2 decimation in
time over 10 stages, with bit-reversed input and natural-order output. In
stage s the span is h = 1 << s, every storage index i whose bit s is clear
is paired with i + h, and the twiddle index is ``k = (i mod h) * (512 >> s)``.
The butterfly uses the conjugate twiddle:

* ``t.re = b.re * wr + b.im * wi``, ``t.im = b.im * wr - b.re * wi``, full
  precision.
* ``a'.re = sat16(rnd(a.re * 16384 + t.re, 15))``, and likewise the
  imaginary part.
* ``b'.re = sat16(rnd(a.re * 16384 - t.re, 15))``, and likewise the
  imaginary part.

After stage 9, storage index n holds the correlation at lag n.

2.9 Peak search, interpolation and phase
----------------------------------------

The power of each lag is ``P[n] = y.re^2 + y.im^2``, an unsigned 32-bit value.
The peak lag L is the lag with the largest power, and the lowest such lag
where several are equal. With ``Pm = P[(L - 1) mod 1024]`` and
``Pp = P[(L + 1) mod 1024]``:

* ``num = Pp - Pm``
* ``den = 2 * (2 * P[L] - Pm - Pp)``
* ``fine = 0`` if den is 0, else ``sign(num) * floor(|num| * 256 / den)``

fine is the fractional lag in 1/256 of a sample and lies between -128 and
128. It is computed by a serial divider.

The carrier phase of the peak is computed from y[L] by a 14-iteration CORDIC
in vectoring mode on 20-bit signed x and y, with a 16-bit angle z in units of
2 pi / 65536:

* start with x = y[L].re, y = y[L].im and z = 0, and where x < 0 negate both x
  and y and set z = 32768;
* for i = 0 to 13, where y >= 0, ``x, y, z = x + (y >>> i), y - (x >>> i),
  z + A[i]``, and otherwise ``x, y, z = x - (y >>> i), y + (x >>> i),
  z - A[i]``, where ``>>>`` is an arithmetic shift that rounds down;
* the phase is z modulo 65536.

The angle table A, ``floor(atan(2^-i) * 32768 / pi + 0.5)``, is listed below.

.. list-table:: CORDIC angle table
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The candidate's result is L, fine, the phase and ``P[L] >> 16``.

2.10 Timing servo
-----------------

The servo runs once at the end of every epoch that was not aborted, when
``SERVO_CTRL.ENABLE`` is set and the servo mask selects at least one candidate
of the epoch. Each selected candidate c gives an offset in 1/256 of a sample,
``off_c = Ls * 256 + fine_c``, where Ls is L_c - 1024 for L_c of 512 or more
and L_c otherwise. Then:

* ``e`` is the sum of ``off_c`` over the selected candidates.
* ``integ = sat40(integ + e * KI)``, a 40-bit signed integrator.
* ``u = sat32((e * KP + integ) >>> 8)``.
* ``synth_fcw = FCW_BASE + u``, modulo 2^32.
* ``synth_phase`` is the phase of the lowest-numbered selected candidate.

KP and KI are signed 16-bit values. The integrator is cleared by the core
reset and by ``SERVO_CTRL.CLEAR``. A clear is held while the servo takes its
step, from the cycle after the update until the epoch has taken the step's
status, so it acts wholly before or wholly after the step (interface
specification, section 2.6). ``synth_strobe`` is high for one cycle at every
update, in the cycle in which the two words take their new values, also when
they equal the old ones. The words hold until the next update. After reset
both words are 0.

2.11 Memory BIST
----------------

The BIST controller tests all 16 SRAMs in parallel with March C- (up w0; up
r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0), once with a solid data
background and once with alternating bits (0x5555 pattern), through the
SRAMs' BIST pins. Single-port SRAMs are written and read on their one port.
Two-port SRAMs are written on port A and read on port B. It is started and
read through the test access port. Each partition's collar expands the
top's command into data and compares its own three SRAMs' read data locally,
keeping a sticky fail flag for each. The run takes about 10,300 cycles.

3 Broadcast-to-accumulate pipeline
==================================

The pipeline from the FFT banks to the partial-bank write is fixed and the
same for all four partitions. Edges are counted from the edge at which the
FFT banks sample read address j. The broadcast control (``bc_valid``,
``bc_addr``, ``bc_first``) leads the data by one cycle, so that the partition
addresses its reference SRAM from a registered port.

.. list-table:: Broadcast-to-accumulate edges
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - FFT banks sample address j
     - top, at the banks
   * - 1
     - Bank read data, with no logic before it, and broadcast control launch
     - top, at the banks
   * - 2
     - Broadcast data launch (bins 2j and 2j + 1 put in order), and the
       partition's control input register, which addresses the reference
       SRAM
     - top spine, partition port edge
   * - 3
     - Partition data input register, and the reference SRAM samples
       address j
     - partition
   * - 4
     - Multiply stage 1, with the reference read data registered before any
       logic
     - partition datapath
   * - 5
     - Multiply stage 2, and the partial banks sample address j
     - partition datapath
   * - 6
     - Conjugate-product sum with scaling and rounding, and partial-bank read
       data registered
     - partition datapath
   * - 7
     - Accumulate with saturation
     - partition datapath
   * - 8
     - Partial-bank write address, data and enable; the banks write at edge 9
     - partition, at the banks

The top's read of address j and every partition's write of pair j are thus
nine edges apart, within the limit of 10 cycles. An assertion in each level
checks its share of it (edges 0 to 2 in the top, edges 2 to 9 in the
partition), so that all four candidates stay bin-aligned.

A product's accumulation time, printed as ``accumulate_cycles``, counts from
its first accepted beat to its last, inclusive: 512 cycles at two bins per
cycle. The sizing parameter ``BINS_PER_CYCLE`` is 2. At 1, the broadcast and
readback data are 32 bits, ``bc_addr`` and ``rb_addr`` are 10 bits (word j
and a select bit), a product and a candidate's readback each take 1,024
beats, and a reference word arrives as two beats, low half first. At 1,
every bench run passes in simulation (``make sim-bins1``, on a copy of the
RTL whose default is 1, since the partition takes no parameter from the
top), with ``accumulate_cycles`` 1,024 and ``epoch_cycles`` 31,211 in the
workload run against 28,651 at 2. The value 1 is not synthesized, laid out
or signed off.

4 Memories
==========

The block has 16 SRAMs of the kit's bit-masked BIST family, listed below.

.. list-table:: SRAMs
   :header-rows: 1

   * - Level
     - Instances
     - Macro
     - Use
   * - top
     - 2
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - capture buffer, samples 0 to 511 and 512 to 1023
   * - top
     - 2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - FFT banks, parity 0 and 1
   * - partition
     - 1 each
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - reference spectrum, two bins per word
   * - partition
     - 2 each
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - partial-correlation banks, even and odd storage index

Every SRAM sits behind a wrapper module. Its read data is registered before
any logic, its ``*_DLY`` pins are tied high, its ``*_BIST_CLK`` pins share the
net of its ``*_CLK``, its bit masks are all ones, and its memory enables are
forced low while ``scan_en`` is high. The wrapper holds the SRAM's clock gate,
which opens only in cycles in which the SRAM is enabled or in BIST. Around a
change of ``*_BIST_EN`` there is one idle cycle before and one after in which
no read or write is issued, as the SRAM datasheet requires. A core reset
during a BIST run stops the collar's read and write at once and lowers
``*_BIST_EN`` at the SRAM's next clock edge, which keeps the idle cycle
before the change. In a partition, whose root gate closes during the reset,
that edge is the first after the release.

At the slow corner the access time is 6.4 to 6.7 ns at a realistic clock
slew. After a 5% derate, 0.26 ns of setup uncertainty and about 0.25 ns of
clock variation between gated branches, the read path keeps about 0.9 ns of
the 8.695 ns period, so every read-data register is placed beside its SRAM's
pins. Address and data inputs need up to 1.2 ns of hold at the slow corner.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The three clocks are listed below. The sample clock and the test clock are
asynchronous to the core clock and to each other.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - everything below, partitions included, except the two rows below
   * - ``sample_clk``
     - 32.552 ns (30.72 MHz)
     - sample input register and FIFO write side
   * - ``tap_tck``
     - 40 ns (25 MHz)
     - test access port and its data registers

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with their scan enable
driven by ``test_mode``. The top has one gate for each unit (capture write
path, FFT engine, peak, servo, BIST controller), one for each SRAM, and gates
on the control logic that only an event wakes: the epoch sequencer, the
register file, the working copies, the reference-load assembly and the
packet output. In idle only the packet parser's port registers, the capture
FIFO's read side with the sample counter, the BIST handshake and the gate
enables run on the free clock. Each
partition has one root gate beside its clock port, enabled by its
``part_clk_en`` register, and one gate for each SRAM behind it. The
``part_clk_en`` register and the partition's reset synchronizer are clocked
ahead of the root gate, on the free-running clock.

5.2 Crossings
-------------

The crossings are listed below. Every other signal stays in its domain.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``sample_clk``
     - ``core_clk``
     - FIFO write pointer
     - Gray code through a two-stage synchronizer
   * - ``core_clk``
     - ``sample_clk``
     - FIFO read pointer
     - Gray code through a two-stage synchronizer
   * - ``sample_clk``
     - ``core_clk``
     - FIFO data
     - held in flop storage, read behind the synchronized pointer
   * - ``sample_rst_n``
     - ``core_clk``
     - sample-side reset flag
     - reset synchronizer, clears the read side
   * - ``core_rst_n``
     - ``sample_clk``
     - core-side reset flag
     - reset synchronizer, clears the write side
   * - ``tap_tck``
     - ``core_clk``
     - BIST run request
     - two-stage synchronizer, level
   * - ``core_clk``
     - ``tap_tck``
     - BIST done, running and fail flags
     - one 18-bit value through a two-stage synchronizer, taken only when
       two successive samples agree

5.3 Resets
----------

Each domain has its own asynchronous reset port (``core_rst_n``,
``sample_rst_n``, ``tap_trst_n``), asserted asynchronously and released
through a two-stage synchronizer. The partition receives a registered core
reset and synchronizes it again locally. The effect of a reset of one domain
alone is given in the interface specification, section 6.

5.4 Modes
---------

The three timing modes are listed below.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all at their functional periods
   * - ``shift``
     - 1
     - 1
     - ``core_clk``, ``sample_clk`` and ``tap_tck`` at 25 MHz from the tester
   * - ``bist``
     - 0
     - 0
     - ``core_clk`` at 115 MHz with the SRAMs' BIST inputs selected

Scan flops replace every flop. Each chain holds flops of one clock domain
only, so no lockup latches are needed. The top has six chains: chains 0 to 3
run through the top's core-domain flops and then through chain k of
``u_part0`` to ``u_part3`` in turn, chain 4 holds the sample domain and
chain 5 the test clock domain. No chain ends on a synchronizer's first stage.

6 Floorplan
===========

6.1 Partition
-------------

The partition's core is 1,573.44 by 786.24 um (2:1), which is 52% starting
utilization of its macros and its measured cells after the scan swap
(section 9). In its own frame the ports lie on the south edge, in its eastern
half, on Metal4. The reference SRAM stands at the western end of the south
edge with its pins facing north. The two partial banks stand along the north
edge with their pins facing south. The multiply and accumulate lanes fill the
band between them, lane 0 under bank 0 and lane 1 under bank 1. Signals use
Metal1 to Metal5. The grid uses Metal5 straps over the SRAMs' Metal4 supply
pins and TopMetal1 straps, which are the partition's supply pins.

6.2 Top
-------

The top places ``u_part0`` north-west (R0), ``u_part1`` north-east (MY),
``u_part2`` south-west (MX) and ``u_part3`` south-east (R180), so that every
partition's ports face the spine and lie near the die's centre line. The
channels between partitions are at most 30 um wide, and the east and west
margins are at least 60 um. The spine runs east to west between the two rows.
From west to east it holds the capture unit and its two SRAMs, the FFT banks
at the centre with the broadcast and readback registers beside the
partitions' ports, and the peak, servo and synthesizer output registers at
the east end. One macro row sets its height: the two FFT banks stand side by
side across the centre line, staggered, bank 0 against the north row and
bank 1 against the south row, each with its pins facing the open spine and a
60 um strip behind it for the partitions' ports. The spine is 487.18 um, so
that the TopMetal2 supply straps cross both partition rows at the 107.95 um
pitch that the partition's fill keeps free, and the die is 3,337.44 by
2,113.02 um (7,052,077 um2, against the goal of at most 7,150,000 um2). The sample input and test ports are on the west edge, the
packet ports and ``core_clk`` on the south edge at the central channel, and
the synthesizer outputs on the east edge. Signals route up to TopMetal1, and
TopMetal2 carries power.

6.3 Spare cells
---------------

Both levels carry groups of spare cells in their base layers, so that a later
logic fix can be made by changing metal alone. Every group holds the twelve
cells listed below. Every input is tied through the group's own tie cells,
each of which drives at most eight pins, and every output is left open.

.. list-table:: Spare group
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs tied to
   * - ``spare_NN_flop``
     - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD`` and ``SCE`` low, ``RESET_B`` high
   * - ``spare_NN_inv0``, ``spare_NN_inv1``
     - ``sg13g2_inv_1``
     - low
   * - ``spare_NN_nand2``
     - ``sg13g2_nand2_1``
     - high
   * - ``spare_NN_nor2``
     - ``sg13g2_nor2_1``
     - low
   * - ``spare_NN_aoi21``
     - ``sg13g2_a21oi_1``
     - low
   * - ``spare_NN_oai21``
     - ``sg13g2_o21ai_1``
     - low
   * - ``spare_NN_mux2``
     - ``sg13g2_mux2_1``
     - ``A0`` and ``A1`` low, ``S`` high
   * - ``spare_NN_buf``
     - ``sg13g2_buf_1``
     - low
   * - ``spare_NN_tiehi``, ``spare_NN_tielo0``, ``spare_NN_tielo1``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - (nets ``spare_NN_high``, ``spare_NN_low0``, ``spare_NN_low1``)

A group is enough for one register bit and three gates. The groups are
placed after the placement's timing repair and before the clock tree, in one
row each, and are locked there. The gates and tie cells are kept from every
later repair, resizing and buffer removal. The flop is not, because the tree
builder stops on a kept flop. Its clock pin joins the clock net of the
nearest functional flop, so that the tree reaches it as a sink of that
region's gated clock. Its data, scan and reset pins are tied, so it is never
part of a scan chain and never captures anything but zero.

The groups stand on a grid and are dropped where no logic cell lies within
reach. Logic cells left farther than the reach from every group then get a
group at their own place. The groups are placed for a reach of 140 um, so that
the cells that legalization and the clock tree move later stay within
150 um. The figures of release 1.6 are given below, from the layouts of
R12. The farthest logic cell is measured by the floorplan rules on the
routed databases.

.. list-table:: Spare groups of release 1.6 (R12)
   :header-rows: 1

   * - Level
     - Grid
     - Groups
     - Cells
     - Share of the level's cells
     - Farthest logic cell
   * - ``corr_part``
     - 200 x 196.56 um over the core
     - 21
     - 252
     - 1.54% of 16,335
     - 140.1 um
   * - ``corr_top``
     - three rows 162.39 um apart along the spine, 222.50 um pitch
     - 44
     - 528
     - 1.54% of 34,354
     - 144.7 um

The partition's groups are part of its hardened layout, so the top holds
four copies of them besides its own 44. The floorplan rules of each level
check the make-up, ties and open outputs of every group, the flop's clock,
and the reach from every logic cell.

A spare flop that is put to use takes its reset from the reset tree of its
neighbours in the same clock domain. The change list moves its ``RESET_B``
from the group's high tie to a reset net with fewer than eight loads, and its
``D`` from the low tie to the new logic. The checks treat the spares as
follows.

- The RTL and synthesis equivalence checks compare outputs and register next
  states. No spare drives anything, so no compare point depends on a spare,
  and the spare flops are registers of the layout that no point reaches.
- Scan chains leave the spare flops out, since their scan enable is tied
  low. The scan shift check flushes the chains as stitched.
- Power counts the spare cells with the rest of the netlist. Their own share
  of each window is reported by the power check (section 8.1).
- ``synth_cells`` stays the synthesis count. The placed cell counts include
  the spares.

7 Clock tree
============

The insertion delay from ``core_clk`` to any flop or SRAM clock pin is at most
5.1 ns, partitions included. Its budget at the slow corner is given below.

.. list-table:: Insertion delay budget
   :header-rows: 1

   * - Segment
     - Budget
   * - Clock pin through the central channel to the spine centre
     - 0.9 ns
   * - Root unit gates and spine trunk to the partitions' clock pins
     - 1.1 ns
   * - Partition clock pin, root gate and tree to flops and SRAMs
     - 2.4 ns
   * - Margin
     - 0.7 ns

The fronthaul and synthesizer neighbours are balanced to 5.1 ns. The packet
and synthesizer port registers are therefore clocked late, close to the
insertion cap, and their port budgets are checked against the
neighbours' latency as well as against the mean arrival. That latency is
5.1 ns at the slow corner and is scaled at the typical and fast corners by
the ratio of the top's own mean clock arrival to its slow-corner value (0.62
and 0.41), because a fixed 5.1 ns at the fast corner would ask for about
11 ns of slow-corner delay on every output for hold. The top's
interface registers are balanced to the partitions' registers within 0.3 ns,
using the latency that the partition's timing views give. The IHP fanout
limit of 8 applies to the tree.

The port registers keep a margin of 0.15 ns below the cap. Timed flat at
the slow corner with the sign-off parasitics of both levels, no clock pin
may be reached later than 4.95 ns. The layout flow clocks the port registers
at a target of 4.65 ns, measured on its own parasitics after the tree is
built. The margin must cover the difference between the flow's figure and
the flat one, which was 0.15 ns on the routed top T10. The flow's routed
report uses the platform's via resistances, a tenth of the kit's LEF values
(2 ohm against 20 ohm for each cut of Via1 to Via4), and the nominal
capacitance. Sign-off extracts with the LEF's via resistances and scales
capacitance by 1.12 at the slow corner. The latest port register of T10 is
given below under each set of parasitics.

.. list-table:: Latest port register of T10 (u_parser.port_data[4]) at the slow corner
   :header-rows: 1

   * - Parasitics
     - Arrival
   * - Flow's routed report (2 ohm vias, nominal capacitance)
     - 4.899 ns
   * - Kit's via resistances, nominal capacitance
     - 4.972 ns
   * - Sign-off, slow corner (kit's vias, capacitance x 1.12)
     - 5.049 ns

T10 was clocked at a target of 4.8 ns and reached 5.049 ns, 0.051 ns below
the cap. The target of 4.65 ns is 0.15 ns lower. The signed-off top T15
reaches 4.587 ns in the flow's report and 4.669 ns flat, 0.431 ns below the
cap.

8 Power
=======

Full load is the average power of four-candidate epochs run back to back.
Idle, with clocks running, the sample stream flowing, no epoch and the SRAMs
deselected, is at most 15% of full load. In the one-candidate load, over the
busy partition's accumulation, each gated partition draws at most 12% of the
busy partition's power. All three figures come from testbench activity on
the routed netlists.

The peak is the four-product window of the epoch, about 4.5 us long, in
which all four partitions and both FFT banks are busy. From the SRAMs'
typical energies it draws about 112 mW of SRAM power alone, against about
19 mW averaged over the epoch (the routed netlists give 79.6 mW and 9.4 mW,
section 8.1), and it lasts far longer than any decap can carry. Static IR drop is therefore judged over that window at both levels.
Supply enters through five TopMetal2 taps per rail, on the north and south
edges. The drop is shared between the levels: at the window's power the
top may drop 1.0% and the partition 0.6%, so that at 1.25 times that power
the two sum to at most 2.0%.

The sign-off's static drop comes from OpenROAD's power-grid analysis, which
merges the cells' Metal1 supply pins with the rail and cuts the merged shape
into upright strips. Where the pin edges of neighbouring cells lie 5 to 25 nm
apart, a strip is that narrow, and its resistance is taken along its height
(up to 47 ohm, against about 1 mOhm across it). The decap cells, whose
supply pins have several fingers, add many such resistors. Their effect is
analysed on release 1.3's layout only (runs I1 and G2). There the decap
raises the count on the partition's VDD from 1,648 to 6,251, and three of them
(38.3, 18.2 and 13.5 ohm) lie in series on the worst rail, the Metal1 rail
at y = 211.68 um from x = 834.7 to 893.1 um, which one via stack at
x = 893.08 um feeds. No strap, via or source point is missing, and no
current is counted twice. With the strips taken at the pin links' 1 mOhm,
that partition's VDD drop is 0.994 mV (0.083%) against its sign-off's
2.450 mV (0.204%).

The sign-off of release 1.6 (R12) gives a partition drop of 1.62 mV
(0.135%) on VDD, at (841.47, 189.17) um, and 1.11 mV (0.093%) on VSS, and a
top drop of 10.8 mV (0.902%) on VDD and 8.84 mV (0.737%) on VSS. The strips'
share of these figures was not analysed on release 1.6's layout. The
sign-off's figures stand as the judged ones, and the strips can only make
them pessimistic.

8.1 Figures of the routed netlists
----------------------------------

The figures below come from the bench's ``idle``, ``one_candidate`` and
``workload`` runs on the routed netlists of both levels, linked flat with
each level's extracted parasitics. Power is computed at the typical corner
(typ_1p20V_25C, 1.20 V supply, 25 C). The idle window covers two sequence
periods after bring-up. The one-candidate window is the busy partition's
accumulation. Full load is the last whole epoch of the workload, from its
start to its result, and the four-product window is the broadcast of the same
epoch. Standard cells and SRAMs are given apart for the top's own logic and
for every partition copy.

The kit's SRAM Liberty files have power tables at the slow, typical and fast
corners, with one energy per pin and state and no dependence on slew or load.
The dual-port 512x32 files give each port the energies of the single-port
512x32. A figure that rests on an abstract or on a typical-only SRAM model
is an estimate and is marked (e). The flat figures rest on neither. The top's
sign-off power check counts every partition copy at the power of the
partition's own sign-off run, so that figure and the top's static drop,
which is computed at it, are estimates.

.. include:: generated/power_table.rst

8.2 Decoupling and supply droop
-------------------------------

Every free site of both levels holds a decap cell (``sg13g2_decap_8``, or
``sg13g2_decap_4`` where the wider one does not fit), placed before detailed
routing so that the router keeps its wires clear of the cells' Metal1. Gaps
of one to three sites, which no decap cell fits, take plain fill at the same
time. No area keeps plain fill by rule. The top's routed repair takes decap
only from the sites that its new, resized or shifted cells occupy, and plain
fill closes what its cells leave. The decap cells' leakage is added to the
power figures of section 8.1, since the netlists leave the cells out.

The decap cells' supply capacitance is derived from the PDK's own data: the
cells' transistor netlists (CDL) simulated in ngspice with the PDK's PSP
models, a small-signal AC analysis between VDD and VSS at 1 MHz with the
supply at the corner's voltage (``scripts/supply_capacitance.py``, table
``doc/generated/supply_capacitance.csv``). The slow corner uses the models'
``mos_ss`` section at 1.08 V and 125 C, the typical corner ``mos_tt`` at
1.20 V and 25 C. A decap_8 gives 33.77 fF at the slow corner (35.48 fF
typical) and a decap_4 17.07 fF (17.92 fF), about 74% of the oxide limit of
their gate area. The same analysis gives every placed logic cell's own
capacitance with its inputs held low and high (the mean is used), 0.42 to
0.88 fF per um2 of cell area at the slow corner. The decap of each level at
release 1.6 is given below. The leakage is each cell's leakage in the
kit's typical Liberty file times its count.

.. list-table:: Decap of release 1.6 (final databases of run R12)
   :header-rows: 1

   * - Level
     - decap_8
     - decap_4
     - Area (um2)
     - Capacitance, slow (nF)
     - Capacitance, typical (nF)
     - Leakage, typical (uW)
   * - ``corr_part`` (each copy)
     - 32,537
     - 2,403
     - 430,686
     - 1.140
     - 1.197
     - 26.69
   * - ``corr_top`` (own rows)
     - 40,408
     - 5,462
     - 552,855
     - 1.458
     - 1.532
     - 34.13

The supply droop is estimated to first order for the densest 100 um square
of standard logic cells at each level, and for the FFT butterfly's square at
the top. The charge that the square's own cells draw in their busiest core
cycle is divided by the decoupling in the square, the decap and the cells'
own capacitance. The busiest cycle comes from gate-level activity of the
routed netlists over the last whole epoch of the full-load workload, not
from the peak IR window, which is the broadcast of the four products and
holds no butterfly. Each cell's energy over the epoch comes from the timer
at the slow corner with that window's activity and extracted parasitics. Its
switching energy is spread over the cycles in which its outputs rise, and
its internal energy over the changes of its clock pin, or of its outputs for
a cell without one (``scripts/supply_droop.py``). The estimate takes no
charge from the grid within the cycle, and leaves out the SRAMs, whose own
decoupling lies inside the macros and which their views do not give. The
budget is at most 10% of 1.08 V (108 mV). The squares are listed below.

Every droop figure of this section and of section 8.2.1 comes from release
1.3's layout. The droop was not analysed on release 1.6's layout. The figures
below come from run D1 (``make supply-droop`` on the databases and netlists
of run R9), at the slow corner. The full tables are in
``doc/generated/supply_droop_corr_part.rst``, ``supply_droop_corr_top.rst``
and ``supply_droop_corr_top_fft.rst``. The butterfly's square is the 100 um
square that holds most of its registers (46 of 340), since its gates carry
flat names.

.. list-table:: Supply droop of release 1.3 (D1)
   :header-rows: 1

   * - Square
     - Logic and decap area (um2)
     - Busiest cycle (ns), over mean
     - Charge (pC)
     - Decap and own capacitance (pF)
     - Droop (mV)
     - Against the whole level (mV)
   * - ``corr_part``, densest, (850.08, 71.34) um
     - 7,179 and 2,399
     - 849,627.6, 58.8
     - 5.384
     - 6.25 and 3.89
     - 531 (49.2%), missed
     - 4.3
   * - ``corr_top``, densest, (2,695.00, 892.70) um
     - 9,691 and 167
     - 1,049,873.4, 2.85
     - 2.817
     - 0.43 and 6.02
     - 437 (40.5%), missed
     - 1.6
   * - ``corr_top``, FFT butterfly, (1,364.72, 890.26) um
     - 4,346 and 5,459
     - 938,064.4, 1.53
     - 4.349
     - 14.45 and 2.27
     - 260 (24.1%), missed
     - 2.5

Every square misses the budget under this method. The partition's densest
square holds the broadcast receive registers beside its ports, and its
busiest cycle, in the broadcast of the four products, draws 59 times its mean
charge. The top's densest square holds the packet formatter and registers at
the spine's east end, and its busiest cycle is the result packet at the end
of the epoch. The butterfly's square holds the most decap of the three and
still needs 40 pF. Against the decap and cells of the whole level, which the
grid shares within a cycle if its resistance and inductance are neglected,
the same charges give 1.6 to 4.3 mV. Neither figure is the droop. The first
lets the grid supply nothing within the cycle, and the second neglects the
grid's resistance, which the grid analysis below shows to set most of the
droop: the grid feeds a square's pulse through its resistance faster than
the square's own decap can.

8.2.1 Grid analysis
~~~~~~~~~~~~~~~~~~~

The droop is found by a transient analysis of both rails of each level on the
supply grid extracted from its final database (``make supply-droop``, which
runs the first-order bounds and then ``make grid-droop``). Its figure is the
worst fall of VDD minus VSS below 1.08 V at any standard cell's rail pins,
static drop included. The budget is 10% of 1.08 V (108 mV).

*Grid.* Each rail's network is written by OpenROAD's power-grid analysis
from the final DEF (``scripts/grid_droop/extract.tcl``): the Metal1 rails with
the cells' supply pins merged into them, every strap layer, every via stack,
and the SRAMs' supply pins as far as the grid reaches them. Each pin node of
a cell or SRAM is joined to the rail nodes under it by 1 mOhm links. Layer and
via resistances are the technology LEF's (Metal1 0.135 ohm per square, Metal2
to Metal5 0.103, TopMetal1 0.021, TopMetal2 0.0145; Via1 to Via4 20 ohm a cut,
TopVia1 4.0, TopVia2 2.2), read in a session of their own and compared with
the LEF's text. They are not scaled for temperature. The flow's scaled RC
values are not used. The mesh is not reduced: the partition's model has
665,098 unknowns and the top's 1,193,246.

*Sources.* The top is fed at its five TopMetal2 taps a rail, at the points of
its sign-off configuration, as ideal sources, since the requirements give no
package or bump model. A package's inductance and resistance would add to the
figure. The partition is fed at its own 84 sign-off source points a rail on
its TopMetal1 straps. In the top's run each copy draws, at those points of its
TopMetal1 pins, the currents that the points carry in the copy's own run of
the same cycle, so that the copy's decap filters its pulse. The partition's
figure adds, at each time step, the top's largest VDD drop and largest VSS
rise over the copy's feed points, which bounds the response of the copy's
grid to its feed. A joined run of the top's worst cycle, with the top's grid
and the four copies' grids in one network joined at the top's TopVia2
landings, checks this split.

*Capacitance.* Each cell's supply capacitance from section 8.2's per-cell
figures (decap and the cells' own, slow corner) is placed between its VDD and
VSS pin nodes, so that both rails are solved as one linear system. Each SRAM
carries a lower bound of its own capacitance from the PDK's SRAM netlists, the
sum of its leaf cells simulated as the standard cells are (array and
periphery, no wiring or well capacitance): 53.8 pF for
``RM_IHPSG13_1P_512x32_c2_bm_bist``, 100.2 pF for
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and 97.6 pF for
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (``doc/generated/sram_supply.csv``,
``make sram-supply``).

*Current.* Each cell's charge in each cycle comes from a gate-level
simulation of the routed netlists over the last whole epoch of the full-load
workload, which samples every output and clock pin of both levels and the
register, clock-gate and inverted gate inputs that carry internal energy,
priced by the timer at the slow corner with that window's activity
(``scripts/grid_droop/activity.py``). A cell's internal energy is split
between its pins by their Liberty energy and activity. A rise draws its
switching charge from VDD and a fall returns it into VSS, while internal
charge flows from VDD to VSS. Leakage, and the energy of pins with no
sampled change, is a constant current. Each charge is drawn as a rectangular
pulse from the pin's earliest arrival to its latest arrival plus its
transition, from the timer at the slow corner (``timing_windows.py``), and
a clock pin's charge at the pin's clock arrival. An inverted gate input
takes its gate's output window. Each SRAM access draws its
Liberty energy (read or write) over its access time from its clock pin's
arrival, at the macro's supply pins. Glitch charge is priced by a timed
gate-level simulation of the whole full-load bench with the timer's
slow-corner SDF (``glitch.py``). In each simulated cycle every output pin
draws its timed count of transitions, and the cycles around it are scaled by
its group's load-weighted factor.

*Cycles and solver.* The simulated cycles are the ten busiest of each level
by the whole level's charge, the busiest cycle of each of the three D1
squares, and the busiest cycle of the five worst other 100 um squares by the
first-order figure (squares on a 20 um step, none overlapping its level's D1
square or another). Each runs from the DC solution at the epoch's mean
current, two cycles before the chosen cycle, to three cycles after it, with
backward Euler at a fixed 10 ps step. The project's solver
(``scripts/grid_droop/transient.cpp``) factors the system once for all
cycles.

*What it leaves out.* The package, the supply's inductance and any source
resistance; the SRAMs' wiring and well capacitance, and any current inside a
macro beyond its Liberty energy; the cells' short-circuit current beyond the
timer's internal energy; a transition's own shape within its window; and
temperature's effect on resistance.

The results of run G1 (``make supply-droop`` in a clean clone on the
databases and sign-off runs of release 1.3) are given below, with the full
tables in ``doc/generated/grid_droop.rst`` and every simulated cycle in
``grid_droop_cycles.csv``. At first order 1,105 of the partition's 1,863
squares and 2,614 of the top's 3,511 exceed the budget.

.. list-table:: Supply droop of release 1.3's layout on the grid (G1)
   :header-rows: 1

   * - Level
     - Droop (mV)
     - VDD and VSS shares (mV)
     - Place
     - Cycle
   * - ``corr_part``
     - 79.6
     - 51.1 and 28.4
     - ``u_reference.rdata[53]`` at (834.7, 207.9) um in ``u_part2``
     - 11248, 4.19 ns after its rising edge
   * - ``corr_top``
     - 53.2
     - 31.7 and 21.5
     - ``load_slew2131`` at (1,594.1, 1,035.7) um
     - 11262, 4.54 ns after its rising edge

On release 1.3's layout both levels meet the budget. The partition's worst
cell is an SRAM read-data register of ``u_reference`` just above that SRAM, on
the Metal1 rail that a single via stack at x = 893.08 um feeds and on which
the extractor's narrow pin strips add about 70 ohm in series (section 8). Its
figure is 42.1 mV of the copy's own grid and 37.5 mV of the top's drop at the
copy's feed points. With those strips at the pin links' resistance (run G2, a
sensitivity) the worst partition and top figures of the same cycles fall to
59.9 and 42.8 mV. With every pulse at half its width the figures are 127.3 mV
(partition) and 79.0 mV (top), so the partition would miss the budget if every
charge were drawn in half of its timing window.

The checks of the analysis gave the following. At DC, with the sign-off's
sources and window power, the model reproduces the sign-off's static drops
within 1.5% (partition VDD 2.452 against 2.450 mV, VSS 1.021 against
1.020 mV; top VDD 11.125 against 11.000 mV, VSS 9.508 against 9.370 mV). The
project's solver agrees with ngspice within 0.15% on a cut of 2,956
nodes of the partition's grid. Halving the step to 5 ps changes the worst
figures by +0.12% (partition) and +0.10% (top). The joined run of the
top's worst cycle, with all five grids in one network of 3,858,530 unknowns,
gives 47.7 mV at the top and 54.3 mV in the partitions, against the split
analysis's 53.2 and 68.7 mV, so the split is the pessimistic one. The
SRAMs' own capacitance changes the worst droop within 50 um of them by under
0.001 mV in the partition and by 0.76 to 1.54 mV at the top, where it is
lower with the capacitance. The top's worst cell lies within 50 um of
``u_fft.u_bank0.u_sram``. The glitch factor of the simulated cycles is 0.99 to 1.53 at the
top (flat) and 1.00 to 1.67 in ``u_part0``, highest in the broadcast of the four
products.

The analysis is seen to fail on bad inputs, each of which is a case of its
tests and of run G1. With the D1 partition square's 235 decap cells removed,
that square's own droop in its busiest cycle rises from 17.209 to 17.223 mV,
and to 17.29 mV with every one of the 34,907 decap cells of release 1.3's
partition removed. The rise is small because the grid, fed at 84 points a
rail, carries the pulse through its resistance within the pulse. A TopMetal2
tap cut at the top, and the straps over one of the partition's SRAMs opened,
are each reported as an open grid by the extraction (2 and 73 unconnected
shapes or pins) and are not solved.

9 Derived sizes and margins
===========================

The partition's macros take 451,400 um2 (150,100 for the reference SRAM and
150,650 for each bank). The plan's 16,000 cells at about 17 um2 after scan
insertion would take about 272,000 um2 and a core of 1.39 mm2 at 52%. The
synthesis gives 13,652 cells, and 192,419 um2 once every flop is a scan flop,
so at 52% the core is 1.237 mm2, or 1,573.44 by 786.24 um on the site grid.
With the die margin of 10 um the partition is 1,593.60 by 808.92 um. Two
partitions side by side with a 30 um channel and 60 um margins give a die
width of about 3,340 um. The spine's SRAMs (two of 416 by 191 um and two
of 685 by 220 um) and its logic fit a band of about 520 um, so the first die
estimate is 3,490 by 2,190 um.

The epoch budget with four candidates and one repetition is
5,240 + 520 + 4 x (520 + 5,240 + 60) + 20, or about 29,060 cycles, against
the limit of 34,000. One repetition needs about 5,760 cycles of transform
and broadcast, while a sequence period is 3,833 cycles, so with sequences in
every period every second one is accumulated.

9.1 Fill
--------

The hand-off GDS of both levels carries density fill (Activ and Metal1 to
TopMetal1 at both levels, TopMetal2 in the partition only); its shapes,
distances and the rules they serve are given in the flow's description of
the fill stage. Sign-off extracts from the database, which holds no fill, so
the fill's effect on timing is an estimate that the sign-off slack must
cover.

The estimate (run F1, ``make part-fill-timing top-fill-timing`` on the
working build of commit 7e33348) extracts each routed database twice with
the router's extraction, without fill and with every metal fill tile as a
grounded conductor, and times setup at the slow corner (1.12 times
capacitance) and hold at the fast corner (0.88 times). Grounded fill bounds
the added capacitance from above; floating fill adds less. The fill keeps
3.0 um on the same layer and 2.0 um on the layers above and below from the
clock network and from every net of a path with less than 0.6 ns of setup
slack. Without that wider keep-away, the first estimate lost 0.22 ns on the
top's worst setup path (the clock gate enable of ``u_formatter``, +0.086 ns
at sign-off), mostly on the clock port's net and the enable's long net.

.. list-table:: Fill's effect on timing (F1, grounded fill)
   :header-rows: 1

   * - Level and check
     - Worst slack without fill (ns)
     - With fill (ns)
     - Largest change among the 20 worst endpoints (ns)
     - Sign-off slack (R1, ns)
   * - corr_part setup and recovery, slow
     - +1.008
     - +0.989
     - -0.032
     - +1.018 (same path)
   * - corr_part hold, fast
     - +0.054
     - +0.081
     - none worse
     - +0.051 fast (``u_reference.u_sram/A_DIN[4]``, in the list)
   * - corr_top setup and recovery, slow
     - +0.143
     - +0.117
     - -0.044
     - +0.086 (same path as the router's worst)
   * - corr_top hold, fast
     - -0.043 (router's port model)
     - -0.027
     - none worse
     - +0.004 typical, +0.014 fast (``pkt_out_data[11]``)

The worst setup loss at the top, 0.026 ns on the sign-off's worst path and
at most 0.044 ns on any of the 20 worst endpoints, leaves at least +0.042 ns
of the sign-off's +0.086 ns; at the partition at most 0.032 ns of +1.018 ns
is taken.
Fill adds delay to data paths more than to the clock, whose nets it
keeps clear of, so hold improves at all 40 listed endpoints, the top's
output ports with the thinnest hold margin among them (+0.007 to +0.038 ns).
The router's timer models the top's output ports without the sign-off's
neighbour clock, so its hold figures there are lower than sign-off's; the
change is what the estimate gives.

Release 1.2's top was estimated again in the same way (run F2, ``make
top-fill-timing`` on the layout of run R7, the top's layout in release 1.2),
as listed below. The partition is unchanged, so F1 stands for it.

.. list-table:: Fill's effect on timing at the top of release 1.2 (F2, grounded fill)
   :header-rows: 1

   * - Check
     - Worst slack without fill (ns)
     - With fill (ns)
     - Largest change among the 20 worst endpoints (ns)
     - Sign-off slack (R7, ns)
   * - setup and recovery, slow
     - +0.061
     - +0.055
     - -0.013
     - +0.176
   * - hold, fast
     - +0.047
     - +0.059
     - none worse
     - +0.076 (``pkt_in_valid`` to ``u_parser.port_valid``, the same endpoint)

At most 0.013 ns of the top's +0.176 ns of setup is taken, and hold improves
at every listed endpoint.

Release 1.3's layouts, with spare cells and decap, were estimated again in
the same way (run F3, the fill-timing script on the final databases of run
R9), as listed below. The decap cells add no signal wiring, so the method
is unchanged.

.. list-table:: Fill's effect on timing of release 1.3 (F3, grounded fill)
   :header-rows: 1

   * - Level and check
     - Worst slack without fill (ns)
     - With fill (ns)
     - Largest change among the 20 worst endpoints (ns)
     - Sign-off slack (R9, ns)
   * - corr_part setup and recovery, slow
     - +1.005
     - +0.974
     - -0.068
     - +1.023
   * - corr_part hold, fast
     - +0.034
     - +0.055
     - none worse
     - +0.030
   * - corr_top setup and recovery, slow
     - +0.101
     - +0.099
     - -0.008
     - +0.250
   * - corr_top hold, fast
     - +0.087
     - +0.089
     - none worse
     - +0.089

Sign-off's setup less the largest change leaves +0.955 ns in the partition
and +0.242 ns at the top, against the +0.10 ns that release 1.3 keeps for a
later metal-only change.

Release 1.6's layouts are estimated in the same way (run F4,
``make part-fill-timing top-fill-timing`` on the final databases of release
1.6, which are those of run R12), as listed below. The fill's columns are
given to 0.1 ps, as the script prints them.

.. list-table:: Fill's effect on timing of release 1.6 (F4, grounded fill)
   :header-rows: 1

   * - Level and check
     - Worst slack without fill (ns)
     - With fill (ns)
     - Largest change among the 20 worst endpoints (ns)
     - Sign-off slack (R12, ns)
   * - corr_part setup and recovery, slow
     - +1.0811
     - +1.0588
     - -0.0566
     - +1.068
   * - corr_part hold, fast
     - +0.0485
     - +0.0545
     - none worse
     - +0.037
   * - corr_top setup and recovery, slow
     - +0.0201
     - +0.0158
     - -0.0100
     - +0.173
   * - corr_top hold, fast
     - +0.0519
     - +0.0533
     - none worse
     - +0.035

Sign-off's setup less the largest change leaves +1.011 ns in the partition
and +0.163 ns at the top, against the +0.10 ns kept for a later metal-only
change. The worst setup endpoint of each level loses 0.0224 ns in the
partition and 0.0042 ns at the top. Hold improves at every listed endpoint
of the partition, and no listed endpoint of the top loses more than
0.05 ps.

10 Metal-only changes
=====================

10.1 Rule
---------

A logic fix to a released layout is made in metal alone on its base layers
where the spare groups can carry it, and otherwise by a new run of both
levels from the RTL. In a metal-only change the cells, fill and decap stay where they are, and the change uses
the spare groups of section 6.3 and the released wiring. The RTL and test
changes go into ``eco/`` as a patch that the build applies to a copy of the
sources under ``build/eco/src``, so that ``rtl/`` and ``tb/`` stay as
released and the base is rebuilt exactly. The layout change is a change
list of new nets, connections and disconnections. It names cells by the
RTL's registers, the top's ports and the spare groups, and finds every net
that it reads by a query on the base netlist, never by a generated name.

A change takes the steps below on the rebuilt level. The first two are the
change's own make rules (release 1.5's are in ``eco/eco.mk``), and ``make
metal-eco`` runs the others on the resolved list.

1. The rebuilt base is compared, cell for cell, with a committed
   fingerprint of the released base (``eco/base_fingerprint.txt`` holds
   release 1.3's top), which gives each placement row's count and digest of
   every cell's master, place and orientation, fill and decap included. Any
   difference stops the stage.
2. The change list is resolved on the base netlist and placement
   (``scripts/eco/resolve.py``), which writes the plain list and a record of
   every choice.
3. The list is applied to the routed database. The touched nets lose their
   wires and are routed again incrementally, with antennas cured by metal
   jumpers alone, and the stage fails on any placed, removed, moved or
   resized cell, on a router marker or on an antenna violation.
4. The extraction, netlist, merged GDS and fill are written again.
5. Every net whose wiring differs from the base's is listed with the layers
   it changed on, not only the nets that the list touched
   (``build/metal_eco/corr_top/wiring.txt``).

A spare group is chosen by distance: among the unused groups, the one whose
flop lies nearest the centre of the registers that its logic reads or
feeds. A function query takes the net whose value equals a Boolean
expression over named registers and ports for every value of all other
sources, tried exhaustively over the named bits in bit-parallel simulation
of the netlist. Of several such nets the one whose driver lies nearest the
cell that reads it is taken, with room left under the fanout limit of 8.
Clock, reset and scan enable come from their trees in the same way: an
ungated ``core_clk`` leaf, the core reset's tree and the ``scan_en`` tree.

The change is signed off by a configuration of its own (``corr_top_eco``)
with the top's locked limits. Its frozen table starts from the rebuilt base
and keeps the base layers, ports, pins, pin order and outline, and holds the
layers TopMetal2 and TopVia2. Its goals hold cells added, removed, resized
and moved at 0 and bound the nets rerouted. Its equivalence check compares
the changed layout with the synthesis of the patched RTL. Every own check of
the top runs on it as well. The stage was first tried on a scratch copy of
the release 1.3 top (run record: ECO trial on release 1.3).

10.2 Changes made
-----------------

Release 1.5 made the servo restart change (interface specification,
section 2.6) this way on release 1.3's top, with two flops and 16 gates of
three spare groups. Its patch, change list, base fingerprint and sign-off
configuration (``eco/``, ``signoff/corr_top_eco.toml``) apply to the RTL and
layout of commit cb11c30, and the Makefile does not include them (run
record: Servo restart change in metal, release 1.5). Release 1.6 is a new
run of both levels from the RTL, which holds the servo restart change,
because its changes reach the BIST collar of every SRAM.
