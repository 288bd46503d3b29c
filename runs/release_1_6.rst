..
   ===========================================================================
   release_1_6.rst  -  record of release 1.6, runs L2 to L7, R12, R13, F4
   ===========================================================================

=================================================
Release 1.6: four logic mends and a new layout
=================================================

1 Change
========

Release 1.6 mends four faults of release 1.5 in the RTL: a reference load
that stalled through a transform, a core reset that lowered the SRAMs'
``BIST_EN`` in the cycle of an access, a servo clear that met the servo's
step, and an ``MBIST_STATUS`` that could read done with its flags cleared
(design review, findings J1 to J5). The second reaches the BIST collar of
every SRAM of both levels, more than the spare groups of release 1.3 can
carry, so both levels were laid out again from the RTL rather than changed
in metal. The RTL holds release 1.5's servo restart change as well, and the
bench's changes since the locked ``tb/`` are the one patch
``bench/bench.patch``.

Each mend has a check in the bench's twelve runs that fails on release
1.5's RTL and passes on release 1.6's, at both ``BINS_PER_CYCLE`` values.
On release 1.5's RTL the patched bench gave:

.. code-block:: text

   05-refload      ERROR ... read STATUS 6 cycles after the five words at the forward start gives 0009, expected 0001
   03-one_candidate ERROR ... clear planned 9 edges ahead: strobe with words 0001c10c 1859, expected 0005243c 1859
   09-bist         ERROR: ...RM_IHPSG13_1P_512x32_c2_bm_bist.sv:129: ...u_buffer0.u_sram: access in the cycle before BIST_EN changed
   10-bist_fault   ERROR ... as a run begins: MBIST_STATUS reads done 1, running 1, flags 0000, expected done 1 with flags 0400 or running alone

and on release 1.6's RTL every run ends in ``BENCH PASS`` in the simulator
and in the sign-off's bench check (R12: 15 of 15 items at the partition, 17
of 17 at the top). The status of a BIST run now reaches the TAP at the fifth
``tap_tck`` edge after a change, against the third before.

A zero-delay simulation cannot show the metastable sample that made done
and running cross apart, so the agreement stage's protection against a
mixed sample rests on its structure. A core reset in the first cycle of BIST
mode still ends BIST mode after one cycle at the capture buffers and FFT
banks, against the SRAM models' rule of two; a probe showed it on both
releases' RTL, and it is listed open.

2 Closure of the top
====================

The partition closed at the first run (setup +1.068 ns, hold +0.037 ns). The
top, laid out again with release 1.3's flow (L2), met setup but missed hold
at the fast corner by 0.022 ns on seven endpoints, all from the input
``pkt_out_ready`` into the packet output register and the formatter's state:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.021577 ns (at least 0), pkt_out_ready to u_formatter.pkt_out_data[8]$_DFFE_PP0P_/D; 7 of 7856 endpoints miss

The input is timed from the mean clock arrival (1.25 ns at the fast corner),
and the output register is clocked about 0.8 ns later for its outputs'
timing to the neighbours. The same paths have little setup slack, because
their setup is judged against the neighbours' late clock. Three repairs
were tried on the routed database:

.. list-table:: Hold repairs of the routed top
   :header-rows: 1

   * - Run
     - Repair
     - Result (sign-off unless noted)
   * - L3
     - the timer's hold repair at 0.05 ns margin
     - 329 hold buffers, setup -0.013 ns in the repair's own view; not signed off
   * - L4
     - delay cells behind the input's port buffer
     - stopped: setup from ``pkt_out_ready`` -0.154 ns after one cell, since every load of the input takes the delay
   * - L5
     - sg13g2_dlygate4sd1_1 ahead of the data pin of each register within
       0.1 ns of hold from an input (30 cells)
     - setup +0.006 ns, hold +0.038 ns
   * - L6
     - the same within 0.05 ns (21 cells), each cell leaving 0.15 ns of
       setup in the repair's view
     - setup -0.264 ns on the FFT's peak path, whose net the router moved
       while it routed the new cells
   * - L7
     - the same with sg13g2_buf_1 (25 buffers)
     - setup +0.173 ns, hold +0.035 ns

L7's repair is the routed repair's step "hold from the inputs"
(``flow/corr_top/eco.tcl``). The repair's own timing of the new cells,
before routing, is optimistic by up to 0.15 ns, so its setup margin is
0.15 ns.

3 Sign-off
==========

R12 is ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4`` with the record,
on the build of commit 5b67c61. It gave SIGNOFF PASS for both levels and
rewrote ``runs/signoff.csv`` (commit 44af2f4):

.. code-block:: text

   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Figures of R12 against release 1.3 (R9)
   :header-rows: 1

   * - Figure
     - Release 1.6 (R12)
     - Release 1.3 (R9)
   * - Partition setup, hold
     - +1.068, +0.037 ns
     - +1.023, +0.030 ns
   * - Top setup, hold
     - +0.173, +0.035 ns (hold in shift mode)
     - +0.250, +0.089 ns
   * - Partition, top static IR drop
     - 0.135%, 0.902%
     - 0.204%, 0.920%
   * - Top window power
     - 174.3 mW
     - 174.7 mW
   * - Partition, top placed cells
     - 16,335, 34,354
     - 16,320, 34,028
   * - Partition, top synthesized cells
     - 13,715, 26,268
     - 13,649, 25,836
   * - Mutants, own bench alone (all, control)
     - partition 28 of 30, 16 of 20; top 26 of 30, 17 of 20
     - partition 29 of 30, 17 of 20; top 27 of 30, 17 of 20

The fill's estimate F4 (grounded fill, ``make part-fill-timing
top-fill-timing``) takes at most 0.010 ns from the top's 20 worst setup
endpoints and 0.057 ns from the partition's (0.022 ns at its worst
endpoint), and hold improves at both, so setup after fill is at least
+0.163 ns at the top and +1.011 ns in the partition.

The release run R13 is ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4
SIGNOFF_FLAGS=--release`` in a clean clone beside the locked files. Its
layout was built at 5b67c61 and equals R12's byte for byte (top GDS
031df96e..., partition GDS ba4e7976..., both routed databases), and it
signed off after a pull to 44af2f4, which changed only the record, so no
stage was redone:

.. code-block:: text

   SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared and each record check passing 28 of 28 figures
(excerpts ``runs/release_1_6/``). Its own checks were stopped unfinished;
R12's, on the same databases, all passed (excerpts ``runs/own_checks_1_6/``).

4 Not run
=========

The supply droop analysis of release 1.4 was not run on release 1.6's
layout. The kit's extra DRC rules were not run on release 1.6's GDS, and
``make views`` was not run on it.
