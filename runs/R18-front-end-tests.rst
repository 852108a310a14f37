=====================================================
R18: front-end tests for the survivors and open cases
=====================================================

The tests that the first full pass left open were added to the existing
runs, and ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 3`` was run at each level. No RTL
changed. ``make check-cases`` and the model's tests pass.

========== ================= ================= ============ ===============
level      lines, before     lines / branches  mutants      mutants
                             after             (all)        (control)
========== ================= ================= ============ ===============
are_top    99.27 / 99.47 %   100 / 100 %       30 of 30     19 of 20 (18)
are_lane   100 / 100 %       100 / 100 %       30 of 30     19 of 20
are_tracker 100 / 100 %      100 / 100 %       28 of 30     20 of 20
========== ================= ================= ============ ===============

Each level's verdict was ``SIGNOFF PARTIAL`` with its five groups passed.
The bench figures did not change (``ingress_gbps`` 435.4,
``result_latency_cycles`` 8, ``credit_latency_cycles`` 4). The apb_reset,
core_reset and replay_limit runs grew from 2,648, 3,516 and 8,941 cycles to
4,766, 9,468 and 14,596.

Survivors of R05
================

* Top 100, the context write enable inverted, is now caught. The count is
  lost when two pseudo-beats of a replay are exactly two idle cycles apart,
  which happens when result entries run out. replay_limit now leaves all 32
  slots complete with ``res_ready`` low at random and limit 7, and expects
  counts 1 to 6 and then FAILED for every slot. A copy of the mutant failed
  with 22 errors.
* Top 97, bit 27 of the STALE counter's increment, needs 2^27 stale beats,
  about 30 minutes of simulation a run. It stays a survivor.
* Lane 99, ``valid_s3`` stuck at 1, only loads stage registers in idle
  cycles. No port shows it.
* Tracker 5, the bitmap write enable stuck at 1, only rewrites a row's
  latest bitmap, or a released row whose valid flop is clear. No port shows
  it.
* Tracker 22 sends one more credit, or one a cycle later. The interface
  leaves that order free, and section 9 of *kitale-are interface* now says
  so for a credit that leaves within a few cycles of an opening beat.

Other cases
===========

* APB access pending when ``rst_n`` falls: the bench issues a write without
  waiting for it, and core_reset sweeps the reset across the write's
  handshake at ten delays, half of them behind a back-to-back read. Five
  writes were carried out and five refused, and CHILD_MASK reads the new
  value exactly when the write ended without ``pslverr``. The two bridge
  branches are now covered.
* Order: the bench checks that first results leave in the order of their
  completing beats, that a replay's four beats leave as 0 to 3 with one
  sequence and count, and that a resend request marked CREDITS_FIRST leaves
  after every credit due before it. A copy of ``are_cmsg`` that sends resend
  requests first failed core_reset; swapped result lines and pseudo-beats
  in the order 0, 2, 1, 3 failed the other two checks. The order of first
  results against replays is not checked, because the pins do not show when
  a timer expires.
* Core reset alone: delivery is at most once (*kitale-are interface*,
  section 8). The core_reset test counts 54 results transferred before the
  reset, 1 as it took hold and 13 never, and sees no result, replay or
  counter change in the 1,200 cycles after it.
* ``presetn`` alone: apb_reset writes EPOCH, CHILD_MASK, TIMEOUT and
  REPLAY_LIMIT, pulls ``presetn``, reads them back, writes them again with
  traffic running and then pulls a core reset; EPOCH reads 10 and the rest
  are kept. Software can keep the configuration, so this stays a software
  duty.
* ``ADDERS`` at 4: a copy of the lane set to 4 left elements 4 to 7 without
  an adder (1,352 errors in the workload run) and did not halve the rate,
  because the pipeline has no second pass. Only 8 is built and tested, as
  the specification now says.

Not run: gate-level simulation with the longer runs (it comes with each
level's full sign-off), and CI.
