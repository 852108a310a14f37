================================
R05: RTL sign-off at every level
================================

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` and
``--only coverage`` were run on every level. The partitions are tested where
they stand, through the top testbench (``dut.u_lane0`` to ``dut.u_lane3`` and
``dut.u_tracker``).

The first bench runs on the complete RTL failed three of ten runs, all at the
APB port: ``prdata`` kept the last read value while ``presetn`` was low, and
accesses to undefined offsets and refused ``REPLAY_LIMIT`` writes took three
access cycles where the interface specification allows one. The bridge was
changed to decode in the setup phase and to reset ``prdata``. A four-state
simulation then showed ``msg_valid`` of the tracker unknown after reset,
because two slot decodes shifted by fields that no reset defines. They now
decode under their valid. Assertions that fired from random start values
before reset now wait for a reset to have been seen.

The results after those fixes are given below.

=========== ================= ================== ====================
level       lines / branches  mutants (all)      mutants (control)
=========== ================= ================== ====================
are_top     99.27 / 99.47%    30 of 30           18 of 20
are_lane    100 / 100%        30 of 30           19 of 20
are_tracker 100 / 100%        28 of 30           20 of 20
=========== ================= ================== ====================

The bars are 90% of lines and branches, 26 of 30 and 14 of 20 mutants. Before
the added cases the lane caught 22 of 30 and the tracker 21 of 30, both under
the bar, and the cases that closed the gap are in ``model/gen_cases.py``
(every row completing last, every slot replayed and failed and cleared, bad
acks followed by a state read, rounding rows that expose an FP32 error in the
BF16 result).

Five mutants survive. Each was read, and none changes a port in a way the
specification fixes:

* top 97, bit 27 of the STALE counter's increment stuck at 0, which only
  2^27 events reach;
* top 100, the context write enable inverted, which repeats the context that
  the slot already holds, and the count still arrives through the bypass;
* lane 99, ``valid_s3`` stuck at 1, which only loads stage registers that no
  beat uses;
* tracker 5, the bitmap write enable stuck at 1, which rewrites the bitmap that
  the row already holds or rows whose valid flop is clear;
* tracker 22, the compare that drops a waiting credit when its slot opens, whose
  effect (one more credit) the specification leaves free.

Two later runs added cases. A bridge that stretches ``pready`` by one cycle
passed every run, because no run issued back-to-back transfers; the bench now
fails a ``pready`` outside an access phase and the errors run chains 18
transfers with no idle cycle. After that change the tracker's draw showed a
third survivor (28, the core reset of slot 29's row flops), which no run
reached because no slot held valid rows at the core reset and was used after
it. The core_reset run now leaves slot 29 complete across the reset and
reuses it, and the mutant is caught. The figures above are from the runs
after both changes.

Two branches of the APB bridge (an access pending when ``rst_n`` falls) are not
reached, because the bench's APB commands block the script. The figures of
the workload and latency runs are ``ingress_gbps`` 435.4, ``result_latency_cycles``
8 and ``credit_latency_cycles`` 4.
