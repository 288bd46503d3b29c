..
   ===========================================================================
   interface.rst  -  ports, packets, registers and ordering rules
   ===========================================================================

============================
Carnarvon-CORR interface
============================

1 Ports
=======

1.1 Top
-------

The ports of ``corr_top`` are listed below. Every input is registered before
use and every output comes from a register, except the clocks, the resets and
the scan ports.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pkt_in_data``
     - in
     - 16
     - core
     - south
     - packet beat
   * - ``pkt_in_valid``
     - in
     - 1
     - core
     - south
     - beat valid
   * - ``pkt_in_last``
     - in
     - 1
     - core
     - south
     - last beat of a packet
   * - ``pkt_in_ready``
     - out
     - 1
     - core
     - south
     - beat accepted when valid and ready are high
   * - ``pkt_out_data``
     - out
     - 16
     - core
     - south
     - packet beat
   * - ``pkt_out_valid``
     - out
     - 1
     - core
     - south
     - beat valid
   * - ``pkt_out_last``
     - out
     - 1
     - core
     - south
     - last beat of a packet
   * - ``pkt_out_ready``
     - in
     - 1
     - core
     - south
     - beat taken when valid and ready are high
   * - ``sample_clk``
     - in
     - 1
     - 
     - west
     - sample clock, 30.72 MHz
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - west
     - sample-domain reset, active low
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - sample
     - west
     - received sample, two's complement
   * - ``smp_valid``
     - in
     - 1
     - sample
     - west
     - sample present
   * - ``synth_fcw``
     - out
     - 32
     - core
     - east
     - frequency-control word
   * - ``synth_phase``
     - out
     - 16
     - core
     - east
     - NCO phase word
   * - ``synth_strobe``
     - out
     - 1
     - core
     - east
     - one-cycle pulse at every servo update
   * - ``tap_tck``
     - in
     - 1
     - 
     - west
     - test clock, 25 MHz
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - west
     - test reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - tap
     - west
     - IEEE 1149.1 mode select and data in
   * - ``tap_tdo``
     - out
     - 1
     - tap
     - west
     - IEEE 1149.1 data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - west
     - test mode, enables every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - 
     - west
     - scan chains

1.2 Partition
-------------

The ports of ``corr_part`` are listed below. All of them lie on the
partition's spine-facing edge, and each is registered inside the partition
and on the top's side. Every data port is clocked by ``core_clk``.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - registered core reset from the top, synchronized again inside
   * - ``part_clk_en``
     - in
     - 1
     - opens the root clock gate, sampled on the free-running clock
   * - ``bc_valid``
     - in
     - 1
     - broadcast beat, one cycle ahead of its data
   * - ``bc_addr``
     - in
     - 9
     - word address j of the beat or of a reference write
   * - ``bc_first``
     - in
     - 1
     - beat of the first repetition, which starts the sum
   * - ``bc_ref_wr``
     - in
     - 1
     - reference write, one net for each partition
   * - ``bc_data``
     - in
     - 64
     - bins 2j (bits 31:0) and 2j + 1, or a reference word, one cycle after
       its control
   * - ``part_shift``
     - in
     - 4
     - product shift s, steady while a broadcast runs
   * - ``rb_req``
     - in
     - 1
     - readback request, one net for each partition
   * - ``rb_addr``
     - in
     - 9
     - readback word address
   * - ``rb_valid``
     - out
     - 1
     - readback word valid
   * - ``rb_data``
     - out
     - 64
     - partial bank 0 word (bits 31:0) and partial bank 1 word
   * - ``bist_en``
     - in
     - 1
     - selects the SRAMs' BIST inputs
   * - ``bist_addr``
     - in
     - 9
     - BIST address
   * - ``bist_op``
     - in
     - 3
     - 0 idle, 1 write, 2 read; others idle
   * - ``bist_pattern``
     - in
     - 2
     - bit 0 data value, bit 1 background (0 solid, 1 alternating)
   * - ``bist_compare``
     - in
     - 1
     - compare the read data of this command
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags: reference, partial bank 0, partial bank 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

A reference write is ``bc_ref_wr`` with ``bc_addr`` in one cycle and the word
on ``bc_data`` in the next, like a broadcast beat. A readback request passes
the partition's port register, the partial banks and their read-data
register, and ``rb_valid`` and ``rb_data`` are launched from the output
register three edges after the edge that samples ``rb_req``. Words return in
request order. The BIST data word is the data value repeated over every bit,
inverted on odd bit positions when the background is alternating. A read
with ``bist_compare`` is compared once its read data is registered, and a
mismatch sets the SRAM's ``bist_fail`` bit, which clears when ``bist_en``
rises. The top keeps ``bist_op`` idle for at least two cycles after raising
``bist_en`` and before lowering it. No broadcast beat may follow a reference
write in the next cycle, and a readback request reaches the port at least
three cycles after the last ``bc_valid``. Assertions in the partition check
both rules.

The top raises a partition's ``part_clk_en`` at least four cycles before the
first beat of a broadcast, reference load or readback for that partition,
holds it until 12 cycles after the last beat, and holds it high while
``bist_en`` is set. A partition whose enable is low ignores every other port.
The broadcast bus is shared, so a broadcast starts only once the enable of
every partition outside the epoch's mask is low, which can delay it by up to
15 cycles after a reference load.

After ``core_rst_n`` rises, the partition's own two-stage synchronizer
releases its registers at the second ``core_clk`` edge. The ``part_clk_en``
register samples the enable from the third edge, and the root gate passes
its first edge at the fourth, so the port registers first sample their
inputs at the fourth edge after the release: a readback request sampled at
the fourth edge is answered at the seventh, and one offered for the second
or third edge is ignored. While ``scan_en`` is high, every memory enable of
every SRAM, functional and BIST, is low (specification, section 4), so no
SRAM is written or read. The partition's directed bench checks both rules at
its ports.

2 Packets
=========

2.1 Framing
-----------

A packet is a sequence of 16-bit beats, the first of which is the header, and
``last`` marks its final beat. A beat moves in every cycle in which valid and
ready are both high. The sender may hold valid low between any two beats.
The header's bits 15:12 give the packet type, listed below.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Direction
     - Name
     - Beats
   * - 0x1
     - in
     - register write
     - 2
   * - 0x2
     - in
     - register read
     - 1
   * - 0x2
     - out
     - register read response
     - 2
   * - 0x3
     - in
     - reference load
     - 2 + 4N
   * - 0x4
     - in
     - epoch start
     - 1
   * - 0x8
     - out
     - epoch result
     - 8 + 4 x (candidates in the mask)

An input packet of another type, or one whose ``last`` comes before its
length is reached, is discarded up to its ``last``, with no response. Beats
after a packet's length and up to its ``last`` are discarded. Bits that no
field names are ignored: bits 11:8 of a register write or read header, bits
9:0 of a reference-load header and bits 15:9 of its address beat, and bits
11:0 of an epoch start.

2.2 Register write and read
---------------------------

A register write carries the address in the header's bits 7:0 and the data in
the second beat. A register read carries the address in the header's bits 7:0.
Its response is a header with type 0x2, bits 11:8 at 0 and the same address,
followed by the data. The parser accepts no further beat until the response
has been sent, so responses come in the order of their requests.

2.3 Reference load
------------------

The header's bits 11:10 give the candidate c, and the second beat's bits 8:0
give the start word address. Each following group of four beats is one 64-bit
word, lowest bits first, written to word addresses that count up from the
start, modulo 512. A full spectrum is 512 words. A partial word at the end of
the packet is dropped, and whole words already received stay written. Once
its header is taken, a load runs to its ``last`` without a stall, during a
transform or the peak search as well (section 4).

2.4 Epoch start
---------------

The epoch start packet has only its header. It starts an epoch at once if
none is running and no BIST run is in progress. Otherwise it is queued, and
the queued start begins an epoch as soon as the running epoch or BIST run
ends. Only one start is queued, and a further start while one is queued is
dropped. The queued start leaves the queue when its epoch begins, so a
further start taken up to three cycles after the last beat of the running
epoch's result is dropped, and from the fourth it is queued.

2.5 Epoch result
----------------

At the end of every epoch one result packet is sent, with the beats listed
below.

.. list-table:: Epoch result beats
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - header: 0x8 in bits 15:12, bits 11:8 at 0, and in bits 7:0 the number
       of epochs completed before this one, modulo 256
   * - 1
     - status: bit 0 aborted, bit 1 servo updated, bit 2 servo restarted
       (section 2.6), bit 3 at 0, bits 7:4 candidate mask, bits 15:8 skipped
       captures (saturating at 255)
   * - 2
     - ``epoch_cycles``: cycles from the first forward butterfly to this
       header, saturating at 65535
   * - 3
     - cycles from the first forward butterfly to the first beat of the last
       broadcast, saturating at 65535
   * - 4
     - ``accumulate_cycles`` of the last broadcast, first accepted beat to
       last, inclusive
   * - 5 + 4m
     - lag L of the m-th candidate in the mask, in ascending order (bits 9:0,
       bits 15:10 at 0)
   * - 6 + 4m
     - fine lag, signed, in 1/256 of a sample
   * - 7 + 4m
     - carrier phase, in units of 2 pi / 65536
   * - 8 + 4m
     - peak power ``P[L] >> 16``
   * - last 3
     - ``synth_fcw`` bits 31:16, ``synth_fcw`` bits 15:0, ``synth_phase`` as
       driven after this epoch

An aborted epoch reports 0 in the candidate beats. Beats 2 to 4 are 0 where
their event did not occur, so an epoch aborted before any butterfly reports 0
in all three, and one aborted before any broadcast reports 0 in beats 3 and
4. The epoch number counts every completed epoch from reset, aborted ones
included.

2.6 Servo restart bit
---------------------

Status bit 2 is set when the servo's integrator has started again since the
servo's previous update, so that a host can discard the frequency estimate
of an epoch whose integral restarted. The integrator starts again at a core
reset (``core_rst_n``) and when it receives a clear (``SERVO_CTRL.CLEAR``).
A clear reaches the integrator at the fourth ``core_clk`` edge after the edge
that takes the data beat of its register write, or at the fifth while the
servo's clock is stopped, whereas ``ENABLE`` takes effect at the first edge.
A clear is held while the servo takes its step, from the cycle after the
update until the epoch has taken the step's status, so it acts wholly before
the step or wholly after it.

The restart is held in a pending flag. The status is taken in the cycle in
which the epoch controller takes the servo's done, which also gives status
bit 1: the reported bit then takes the pending flag, and the pending flag is
cleared if the servo updated its outputs. The status beat carries the
reported bit, loaded into the output register with the beat, so a beat held
by ``pkt_out_ready`` keeps its value. The cases are listed below. Edges are
counted from the edge that takes the clear's data beat to the edge at which
``synth_strobe``, or ``pkt_out_valid`` with the result header, rises.

.. list-table:: Status bit 2
   :header-rows: 1

   * - Case
     - Status bit 2
   * - First epoch after a core reset that reaches the servo
     - 1
   * - Clear whose data beat is taken 8 or more edges before the step's
       ``synth_strobe`` (10 or more before the result header, when no read
       response delays it)
     - 1 in this epoch, whose step starts from a cleared integrator
   * - Clear whose data beat is taken 7 or fewer edges before the step's
       ``synth_strobe``, or later in the epoch, also while the result waits
       on a read response or on ``pkt_out_ready``
     - Not in this epoch, whose step continues the old integral, and 1 in
       the next epoch that reaches the servo
   * - No clear or reset since the servo's previous update
     - 0
   * - Servo step that updates nothing, with the servo disabled or no
       masked candidate in ``SERVO_MASK`` (status bit 1 low)
     - The pending flag as it stands, which stays pending. A clear counts in
       it when its data beat is taken 6 or more edges before the result
       header, when no read response delays it.
   * - Epoch aborted before its servo step
     - 0, with the pending flag kept for the next epoch that reaches the
       servo
   * - Epoch aborted in the cycle in which its last inverse transform ends
     - As for an epoch that reaches the servo, since the sequencer has then
       already left for the servo step (status bit 1 behaves the same)
   * - Several clears, or a clear and a reset, before one servo step
     - 1 once

3 Registers
===========

The registers are 16 bits wide and listed below. Bits outside the listed
fields read 0, and writes to them are ignored. Writes to an address not
listed, or to a read-only register, are ignored, and reads of an address not
listed return 0.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xC043
     - block identifier
   * - 0x01
     - ``CAND_MASK``
     - RW
     - 0x000F
     - bits 3:0, candidates in the epoch
   * - 0x02
     - ``REPS``
     - RW
     - 0x0000
     - bits 5:0, repetitions minus 1 (1 to 64)
   * - 0x03
     - ``SHIFT``
     - RW
     - 0x0000
     - 4 bits per candidate, candidate 0 in bits 3:0, product shift s
   * - 0x04
     - ``SERVO_MASK``
     - RW
     - 0x0001
     - bits 3:0, candidates whose offsets the servo sums
   * - 0x05
     - ``KP``
     - RW
     - 0x0000
     - proportional gain, signed
   * - 0x06
     - ``KI``
     - RW
     - 0x0000
     - integral gain, signed
   * - 0x07
     - ``FCW_BASE_HI``
     - RW
     - 0x0000
     - base frequency word, bits 31:16
   * - 0x08
     - ``FCW_BASE_LO``
     - RW
     - 0x0000
     - base frequency word, bits 15:0
   * - 0x09
     - ``SPACING``
     - RW
     - 0x16A8
     - least core cycles between capture starts (5,800)
   * - 0x0A
     - ``SERVO_CTRL``
     - RW
     - 0x0000
     - bit 0 ENABLE, bit 1 CLEAR, which clears the integrator (section 2.6)
       and reads 0
   * - 0x0B
     - ``STATUS``
     - RO
     - 0x0000
     - bit 0 epoch running, bit 1 start queued, bit 2 BIST running, bit 3
       reference load in progress, which clears within 6 cycles of the
       load's last beat and 4 cycles before its last word is written to the
       reference SRAM
   * - 0x0C
     - ``EPOCH_COUNT``
     - RO
     - 0x0000
     - completed epochs, modulo 65536, counting an epoch two cycles after its
       result's last beat is taken

``CAND_MASK``, ``REPS``, ``SHIFT``, ``SERVO_MASK``, ``KP``, ``KI``,
``FCW_BASE_HI``, ``FCW_BASE_LO`` and ``SPACING`` are copied into working
registers when an epoch starts. A write during an epoch is visible to a read
at once and applies to the next epoch.

4 Ordering and conflicts
========================

The outcome where requests meet on one resource is given below.

.. list-table:: Conflicts
   :header-rows: 1

   * - Case
     - Outcome
   * - Reference load header while a broadcast or readback runs, or while the
       target candidate's accumulation is open (from its first repetition's
       broadcast to the end of its last)
     - ``pkt_in_ready`` stays low on the header until the condition clears.
       The load then runs to its ``last``.
   * - Reference load header during a BIST run
     - Held as above until the run ends.
   * - Reference load during a forward or inverse transform or the peak
       search, with its header not held as above
     - Runs at once, and its words are written meanwhile. A forward
       transform falling due while a word is being written starts up to 5
       cycles later.
   * - Broadcast or readback due while a reference load is in progress
     - The epoch waits until the load's ``last`` beat has been written.
       Captures falling due meanwhile follow section 2.2 of the
       specification.
   * - Reference load to candidate c while another candidate accumulates
     - Held as above, because a broadcast runs. Between two repetitions a
       load to an unmasked candidate, or to a masked one whose accumulation
       is over, runs at once.
   * - Register write during an epoch
     - Applies to the next epoch (section 3).
   * - Epoch start during an epoch or a BIST run
     - Queued, one deep (section 2.4).
   * - Capture falling due while the buffer is held or too soon
     - Skipped and counted in the status.
   * - Result ready while a read response is being sent, or the reverse
     - Packets are never interleaved. A packet in progress completes. When
       both are ready in the same cycle the result goes first.
   * - ``pkt_out_ready`` held low
     - The beat is held. A result waiting to be sent holds the end of its
       epoch, so a queued start waits. A read response waiting holds the
       parser.
   * - ``pkt_in_valid`` held low inside a packet
     - The parser waits. A reference load in progress keeps holding the
       epoch's broadcasts and readbacks.
   * - BIST run requested during an epoch or a reference load
     - The run starts when the epoch or the load ends.
   * - Start queued and BIST run requested during one epoch
     - The run goes first, then the queued epoch.
   * - ``SERVO_CTRL.CLEAR`` while the servo takes its step
     - Held until the epoch has taken the step's status. The clear acts after
       the step and shows in status bit 2 of the next epoch that reaches the
       servo (section 2.6).
   * - ``SERVO_CTRL.CLEAR`` while a result's status beat is held by
       ``pkt_out_ready`` or behind a read response
     - The held beat keeps the bit it was loaded with. The clear shows in the
       next epoch that reaches the servo.
   * - Core reset during traffic
     - The first epoch after the reset that reaches the servo reports status
       bit 2 set.

5 Test access port
==================

The test access port follows IEEE 1149.1 with a 4-bit instruction register,
which captures 0b0001. Its instructions are listed below; every other code
selects BYPASS.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0001
     - ``IDCODE``
     - 32 bits, 0x1C0A8001, selected after reset
   * - 0b0100
     - ``MBIST_CTRL``
     - 1 bit, run, captured from the run bit. A rise from 0 to 1 at
       Update-DR starts a run, and a fall stops it.
   * - 0b0101
     - ``MBIST_STATUS``
     - 18 bits captured: bit 0 done, bit 1 running, bits 17:2 fail flags
   * - 0b1111
     - ``BYPASS``
     - 1 bit

The fail flags are numbered as follows: 0 and 1 the capture SRAMs, 2 and 3
the FFT banks, and 4 + 3p to 6 + 3p partition p's reference SRAM and partial
banks 0 and 1. Done and the flags hold until the next run starts or a reset
clears them. A run stopped by a fall of the run bit leaves done and the flags
at 0. A stop that reaches the controller before the run has begun, while an
epoch or a reference load still holds the request or in the first four
``core_clk`` cycles after running rises, leaves them as they were.

Done, running and the flags cross to the test clock as one value, so a
capture never mixes two values. A change is captured from the fifth rising
edge of ``tap_tck`` after it, or the sixth when it falls just before an edge.
While a BIST run is in progress, epochs are held (section 4).

6 Resets
========

Each reset port is asynchronous and active low, and is released through a
two-stage synchronizer in its own domain. The effect of each reset alone is
listed below.

.. list-table:: Effect of one reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core-domain register returns to reset, the partitions included:
       the epoch, the queued start, the registers, the integrator, a BIST run
       and the packet parser. A BIST run stops with every SRAM's reads and
       writes cut at once, and each SRAM's ``BIST_EN`` falls at its next
       clock edge, which in a partition is the first after the release. The
       SRAMs keep their contents, except that the words of a reference load
       in progress, up to 4 cycles after ``STATUS`` bit 3 clears, may be
       lost. ``pkt_in_ready`` and ``pkt_out_valid`` are low from the
       assertion until two cycles after the synchronized release.
       ``synth_fcw`` and ``synth_phase`` are 0. The FIFO's write side is
       cleared through the synchronized flag, and samples arriving meanwhile
       are dropped.
   * - ``sample_rst_n``
     - The sample input register and the FIFO's write side are cleared, and
       the read side is cleared through the synchronized flag. The sample
       counter restarts at 0 with the first sample after the release, so the
       capture grid moves. An epoch whose last inverse transform has not
       ended is aborted, and so is an epoch started before the release
       reaches the core side, at the fourth ``core_clk`` edge after
       ``sample_rst_n`` rises. An aborted epoch starts no further capture or
       broadcast, completes a transform or broadcast under way, skips its
       readbacks and the servo update, and reports the aborted flag in its
       result. Samples arriving while either side is in reset are dropped.
   * - ``tap_trst_n``
     - The test access port goes to Test-Logic-Reset with ``IDCODE``
       selected, and its run bit clears. The TAP stays in Test-Logic-Reset
       for the first two rising edges of ``tap_tck`` after ``tap_trst_n``
       rises, so TMS is held high for them. A BIST run in progress stops at
       its next command, and the SRAMs leave BIST mode with the idle cycles
       of section 4 of the specification. The result of an earlier run is
       hidden: done and the flags read 0 until the next run starts. Epochs
       are not affected.

The first access after a reset is served normally: a packet beat offered in
the first cycle in which ``pkt_in_ready`` is high is accepted, and a sample
offered in the first sample cycle after the release is counted as sample 0.
