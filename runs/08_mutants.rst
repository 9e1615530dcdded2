==========================
Run 08: surviving mutants
==========================

The sign-off's mutation check draws the same mutants from the frozen RTL at
every run, so the survivors of run 05 were still there. Before this run the
partition caught 27 of 30 and 18 of 20 control mutants, with survivors 11, 19
and 24 and control survivors 93 and 101. The top caught 29 of 30 and 18 of 20,
with survivor 9 and control survivors 107 and 108. Each survivor got a new test,
or a proof on its unit where the mutant is claimed to change nothing. The
design and the draw are unchanged.

Word cache
----------

Survivors 24 (``vrc_lane.sv:483``, ``s3_word_hit`` stuck at 0 in ``need_bank``,
lane 2) and 101 (``vrc_lane.sv:254``, ``s1_word_valid`` stuck at 0, lane 1) make
a cached sample read its bank again. The density is the same, so only the
replay count can show it, and only when another lane reads that bank in the same
cycle. A cached sample needs no macro and is not cancelled (*Rosebay-VRC
specification*, Arbitration and replay), so a tile in which only cached reads
could meet must give ``TILE_REPLAYS`` of 0.

The new case ``lockstep`` builds such a tile. The bench offers its rays seven
cycles apart (a new spacing word in the case's ``meta.hex``, 0 for the other
cases), and fails when a ray is not accepted exactly on its cycle. Each
partition then takes one ray into each lane, 28 cycles apart, and the three lone
rays step in the same cycles. The first ray reads its banks on even steps and the
others on odd steps, and the slot order puts a cached sample of lanes 1 and 2 in
the bank that lane 0 reads in that cycle. The generator checks both properties
with the model's traces. The case runs in ``+test=directed``::

   tile 8 (lockstep): TILE_SAMPLES 752 TILE_SKIPS 0 TILE_LOOKUPS 12 TILE_REPLAYS 0 TILE_CYCLES 822 (ports 822)

With mutant 24 the same tile fails, and with 101 it gives 16 replays::

   ERROR: tile 8 (lockstep): TILE_REPLAYS 8, but no two lanes of a partition ever need one macro in one cycle

The case rests on every ray of a partition taking the same number of cycles from
the port to its lane. The bench checks the spacing at the port only.

Skid buffer
-----------

Survivor 9 (``vrc_skid_buffer.sv:56``, ``!spare_valid`` stuck at 1 in
``ready_taken``) was argued to change nothing, because ``ready_taken`` is used
only when a beat is accepted, which needs ``ready_q``, and ``ready_q`` was said
to imply an empty spare entry. The unit bench ``tb/vrc_skid_tb.sv`` now proves
that invariant. From reset it applies all 128 combinations of the seven control
inputs to every state found, replaying the state's path from reset, until no new
state appears, and fails when a beat is accepted while the spare entry is full.
The walk closes at 8 states within 3 steps for each reset value of the closed
flag (1,024 transitions each)::

   skid: CLOSED_AT_RESET 0, 8 states reached from reset within 3 steps, 1024 transitions walked
   skid: ready_q implies !spare_valid in every reachable state

The state is the four control registers (``out_valid``, ``spare_valid``,
``closed``, ``ready_q``), which no data bit feeds, so the walk is a proof for the
unit's control from reset at any width. It fails on a copy whose idle ready
ignores the spare entry, and passes on the mutant itself
(``tests/test_unit_sim.py``). It says nothing about states before the first
reset.

Tile counter
------------

Survivor 108 (``vrc_tile_ctrl.sv:220``, ``tile_count[7:0] == 8'hFE`` stuck at
1) sets the carry of the tile counter after every tile end, and the carry is
taken only when another tile ends in the next cycle. The unit bench
``tb/vrc_result_tb.sv`` proves on ``vrc_result_out``, which drives
``tile_done``, that this never happens, for every sequence of ``rst_n``,
``read_start`` and ``res_ready``. It keys each state on the unit's registers and
the first and last flags of the queued beats, and closes at 4,905 states within
262 steps (39,240 transitions). It fails on a copy that flags beat 254 as last as
well. The carry term therefore changes nothing, and the mutant stays a survivor
of the draw.

Hit message order
-----------------

Survivors 11 (``vrc_hit_queue.sv:44``, fixed lane priority), 19
(``vrc_lane.sv:876``) and 107 (``vrc_lane.sv:875``, fixed entry priority in a
lane) change only the order in which waiting hit messages leave a lane or the
hit queue. The specification leaves that order free, and the merge rule makes the
results independent of it, so a test that fixed the order would test this RTL
and not the specification. The runs ``order`` and ``review`` already hold the
depth stream so that messages wait in every lane. Against the mutated designs of
the draw, in the runs ``workload``, ``stream``, ``directed``, ``review`` and
``order``, mutant 11 changed the cycles of 6 of their 24 tiles, the most by 1.0%
(``dense``, 6,175 against 6,115 cycles), mutant 19 changed one tile by 0.4%, and
mutant 107 changed nothing in any run. That is within the margin of the cycle
estimate (5% and 16 cycles), which is itself not a limit of the specification.
They stay listed.

Map write enable
----------------

Survivor 93 (``vrc_xbar.sv:143``, ``ext_map_we[0]`` stuck at 1) turns every
read of map macro 0 by the memory test into a write. The macro returns the old
word on a write, so the test's compare is unchanged, and the word written is the
value that the same element writes into that address in the next cycle, or the
zero that the last element reads. A run stopped between the read and the write
leaves one word different, but the specification asks for ``rst_n`` before
functional use, and every tile's 128 map beats rewrite all four map macros
before a ray reads them (a short fill clears the occupancy, so no ray reads the
map). No test at the ports can see it, and it stays listed.

Results
-------

The figures come from ``signoff run signoff/LEVEL.toml --only mutants -j 4``,
before on commit ``629b748`` (the bench of run 07) into
``build/signoff/mut_part_base`` and ``mut_top_base``, and after on commit
``5aedde4`` into ``build/signoff/mut_part`` and ``mut_top``. A run took 3.7
minutes for the partition and 11.5 for the top. The partition's
``mutants.csv`` now reads::

   24,all,caught,test=directed,"rtl/vrc_lane.sv:483: u_lane[2].u_march.s3_word_hit stuck at 0 in '!s3_word_hit', ..."
   101,control,caught,test=directed,"rtl/vrc_lane.sv:254: 's1_word_valid | (s1_onehot[e] & entry_state[e].word_valid)' stuck at 0, ..."

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
     - Survivors after
   * - partition
     - 27 / 30, 18 / 20
     - 28 / 30, 19 / 20
     - 11, 19; control 93
   * - top
     - 29 / 30, 18 / 20
     - 29 / 30, 18 / 20
     - 9; control 107, 108

``--only bench`` passes at both levels (12 and 14 items, the nine runs together
about 7 s), and ``--only coverage`` is unchanged: the partition 100% of lines
and branches, the top 99.9% and 99.7% with the same lines and branches of
``vrc_tile_ctrl.sv`` unreached. ``--only gatesim`` passes at both levels (18
of 18 items each) on the netlists that stood in ``build/`` then, so the lockstep
spacing holds on gates as well. The unit benches pass in ``make unit-sims``,
and ``tests/test_unit_sim.py`` shows each new one failing on its broken copy.

Open
----

Survivors 9 and 108 are proved to change nothing and still count against the
draw. Survivors 11, 19, 107 and 93 have no effect at the ports that the
specification fixes. The lockstep case depends on a fixed latency from the port
to the lanes, which the specification does not state.
