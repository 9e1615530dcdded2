==============================
Run 06: whole sign-off runs
==============================

Both levels were built from commit ``6d9fc34`` (``make flow views gds netlists
THREADS=8``) and judged by whole ``signoff run`` passes, the partition first.
The partition's run (``signoff run signoff/vrc_part.toml --record``) ends in
SIGNOFF PASS, with all 27 applicable checks passing. Its figures are in
``runs/signoff.csv`` (commit ``e9f7cec``).

The top's first whole run failed only on ``levels``, because the partition's run
had not ended when it looked. Its second run (commit ``e9f7cec``) then counted
each partition's own power, 66 mW from its run, so the top's total rose from
35.5 to 299.8 mW. With that current every partition's supply node sits 15.1 mV
down against 12.0 mV allowed, while the top's own cells see about 2.2 mV on
average. That run failed ``ir`` and ``record`` (the power figure moved) and
passed everything else. The drop is listed in ``signoff/pending``; its cause
inside the grid is not yet found. The third run (commit ``7d2a43e``, ``--record``)
ends in SIGNOFF OPEN: 28 checks pass, ``ir`` is open, and the new figures are
in ``runs/signoff.csv``.

Excerpts of the partition's report::

   PASS  slack        72 of 72 items passed
     setup/func/SS 0.038757 ns, u_lane[2].u_march.s4_follow[34]$_DFF_P_/QN to u_lane[2].u_march.s5_follow[54]$_DFF_P_/D
     hold/func/SS 0.01695 ns, u_fill_write.occ_start$_SDFF_PP0_/QN to u_lane[0].u_march.req_bank_addr[2]$_DFF_P_/SI
   PASS  clocks       20 of 20 items passed
     port_skew/func/SS/clk 0.016412 ns (at most 0.0476); 0 of 554 port registers over
     slew/func/TT 34.116 ps (at most 60); 0 of 16766 pins over
   PASS  ir           2 of 2 items passed
     drop/VDD 0.12778 % (at most 0.5), 0.805 mV
     drop/VSS 0.11841 % (at most 0.5), 0.746 mV
   PASS  power        total 66.07 mW on the run test=workload, mode func, corner SS
   PASS  mutants      all 27 of 30, control 18 of 20
   PASS  gatesim      16 of 16 items passed (synthesized and final netlists, from three random starts and from all ones)
   SIGNOFF PASS vrc_part: 27 passed

Excerpts of the top's second run::

   PASS  slack        84 of 84 items passed
     setup/func/SS 0.074805 ns, fill_data[58] to u_fill_bcast.u_skid.spare_data[58]$_DFFE_PP_/D
   PASS  clocks       38 of 38 items passed
     port_skew/func/SS/clk 0.012528 ns (at most 0.0476); 0 of 2219 port registers over
   FAIL  ir           1 of 2 items passed
     drop/VDD 2.3916 % (at most 1.9), 15.1 mV at u_part3 (339.186, 86.403)
     drop/VSS 1.5905 % (at most 1.9), 10 mV at u_part0 (110.644, 252.215)
   PASS  power        total 299.8 mW on the run test=workload, mode func, corner SS
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       vrc_part: build/signoff/vrc_part/report.json says PASS
   PASS  mutants      all 29 of 30, control 18 of 20
   PASS  coverage     lines 99.875 %, branches 99.678 %
   SIGNOFF FAIL vrc_top (not signed off): 28 passed; failed: ir, record

The DRC deck ran on a sample of the die's windows (62 of 308 at the partition),
as the command does for a block of this size, and ASAP7 has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins without extracting devices.
Both are notes of the command, not checks skipped by the project.
