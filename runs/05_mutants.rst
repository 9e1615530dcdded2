===========================
Run 05: mutants and coverage
===========================

The sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 85% and 70% of them. With the bench
of run 03 the top caught 25 of 30 and 16 of 20, and the partition 24 of 30 and
16 of 20, so both failed the first bar.

The survivors changed only timing (which lane a ray went to, the order of hit
messages), a saturated skip limit that no case reached, a duplicate-pixel
compare on a bit that no case set, the word cache's valid bit, and the APB
write decode of misaligned addresses. The bench (commit ``b2a706d``) now checks
the cycle count of every tile run alone at full rate against the model's
estimate (within 5% and 16 cycles), and adds five generated cases: ``balance``
(8 long rays in every lane), ``saturate``, ``cache``, ``outside`` and
``skips``. The duplicate-pixel case holds depth until two partitions offer hits
on one pixel in the same cycle, and the APB run writes and reads misaligned
addresses, which must give ``pslverr`` and change nothing.

.. list-table:: ``signoff run --only mutants`` and ``--only coverage``
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
     - Coverage after
   * - top
     - 25 / 30, 16 / 20
     - 29 / 30, 18 / 20
     - lines 99.9%, branches 99.7%
   * - partition
     - 24 / 30, 16 / 20
     - 27 / 30, 18 / 20
     - lines 100%, branches 100%

Survivors left, each with what a test would need:

* Top, ``vrc_skid_buffer.sv:56``, ``!spare_valid`` stuck at 1 in
  ``ready_taken``: the buffer's registers keep ``ready_q`` implying
  ``!spare_valid``, so the term never changes the output. No test can catch it.
* Top, ``vrc_lane.sv:875``, and partition, ``vrc_hit_queue.sv:44`` and
  ``vrc_lane.sv:876``: these change only the order of hit messages. A test would
  need a cycle-exact reference for that order, which the specification leaves
  free.
* Top, ``vrc_tile_ctrl.sv:220``, ``tile_count == 8'hFE`` stuck at 1: it matters
  only when two tiles end in consecutive cycles, which 256 result beats a tile
  rule out.
* Partition, ``vrc_lane.sv:483`` and ``vrc_lane.sv:254``: a sample then reads
  its bank even when the word is cached, so only the replay count changes. A
  test would need an exact replay count for a tile with bank conflicts, which
  the specification does not fix.
* Partition, ``vrc_xbar.sv:143``, map write enable of macro 0 stuck at 1: the
  extra writes store what the next memory test element or fill beat writes
  anyway.

Coverage gaps at the top: the upper byte of the tile counter needs 256 tiles
after reset, and the branch in ``vrc_tile_ctrl.sv`` at line 132 (a partition
still busy after the settle wait) is reached by no case.
