=====================================================
Run 14: clean ``make signoff`` of the four releases
=====================================================

Release 1.3 (run 13) had been built and signed off level by level, but not by
one clean ``make signoff`` of all seven configurations. This run is that
check. It changes no file of the design or the flow.

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran from a fresh clone of commit
``ecdc88b`` (release 1.3 is ``ea4aa0f``, and the commit after it changes
documents only) with an empty build folder and no other run on the machine,
from 01:16:47 to 06:19:10 UTC on 27 December (18,143 s, 5 h 2 min), in one
uninterrupted run. Each release's levels were rebuilt to GDS and signed off
with ``--record`` before its project checks ran. Release 1.0's levels took
15 minutes to GDS, and each whole sign-off run took 24 to 33 minutes, which
is most of the time. ``make`` ended with status 0.

::

    SIGNOFF PASS vrc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vrc_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS vrc_part_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vrc_part_1100_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top_1100_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    == eco-legacy-bench: FAIL, 8 passed, 1 failed, the apb run as the known miss at 0x034
    == release-defs: pass
    release 1.0 project checks: 0 failed
    release 1.1 project checks: 0 failed
    release 1.2 project checks: 0 failed
    release 1.3 project checks: 0 failed
    releases: 0 failed

The release 1.0, 1.1 and 1.2 DEFs equal the digests that ``make release-defs``
holds. The release 1.3 partition's DEF has the SHA-256 of run 13's
(``0a5a6326...``); run 13's top DEF was not kept, and the rebuilt one
(``c379f71a...``) went through the same route stage as run 13's, one ECO round
and one slew reroute of ``net14040``, to the same final slacks (setup
+3.2 ps, hold +8.2 ps). The seven ``--record`` runs rewrote
``runs/signoff.csv`` with no difference from the committed table, so every
recorded figure of run 13 was made again from committed files.

Hand-off
--------

``make handoff-spare THREADS=8`` then ran in the same clone and build, from
06:19 to 06:35 UTC. It wrote 76 files (929 MB) into
``build/handoff/vrc_top_1100_spare``, among them ``spare_list.tsv`` with the
644 spare cells of the partition and the 798 of the top, and its check of the
views passed.

::

    PASS  vrc_top_1100_spare/decap: 25432 fill runs: 61913 decap cells of 15816.3 um2 and 22997 plain fillers; ...
    13 passed, 0 failed
    PASS  vrc_top_mbist_FF/hold: 8.042 ps, sign-off 8.042 ps, difference -0.000 ps
    74 passed, 0 failed

What failed or went unchecked
-----------------------------

- The release 1.0 bench on the ECO 1 RTL fails its apb run at ``0x034``, the
  listed miss of release 1.1, which ``make signoff`` does not count.
- ``runs/runs.csv`` has no rows for the release 1.3 levels, of run 13 or of
  this run: ``scripts/run_row.py`` follows a level's own stage scripts, and
  the release 1.3 stages, whose digests also cover the wrappers in
  ``flow/spare``, stop its chain after synthesis.
- The run took 5 h 2 min, longer than the three hours estimated from run 12's
  2 h 46 min for five configurations.
