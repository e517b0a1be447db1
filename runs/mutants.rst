Mutant survivors
================

Sign-off's mutant check first left six survivors. Two showed real gaps and
got new tests: a lane that never raises its underflow flag (the ranges run
now makes exactly one lane overflow or underflow in each group and checks
STATUS group by group), and busy falling while the run's last beat still
waits (the registers run holds that beat back and reads STATUS). The score
went from 26 of 30 and 18 of 20 to 28 of 30 and 18 of 20.

The four that survive were each run against all ten bench runs with no
failure. No port-visible behaviour can expose them, for these reasons:

3: rtl/ps_sram_64x256.sv:53, '~hold' stuck at 1 in a path bank's output-register gate
   While hold is high the macro is not accessed, so the mutant only loads the
   pending read's word during the stall instead of on the first edge after
   it, and from that edge on both versions hold the same word. No register
   samples a bank output while its owner is stalled: the front stall can
   close only on lane phases 2 and 6 (it follows a staging read count by a
   fixed three edges), where the bridge loads no bank word, and the
   correlation captures its word only at its capture word, after the load
   edge.

22: rtl/ps_sram_128x64.sv:44, staging read_pending reset value stuck at 1
   The staging output register then reloads the macro's last read word on
   each reset edge and on the first edge after the reset. Every word that the
   bridge uses comes from a read issued in the same run (lane phases 5 and 1)
   that completes two edges before the bridge loads it (phases 0 and 4), and
   a reset ends the run, so the word loaded in reset is overwritten before a
   valid point uses it. Results of invalid slots are never written to a bank.

94: rtl/ps_lane_front.sv:122, the row register loads on every front-end edge
   During a run the weight table's output register changes only on the edge
   before the lanes' phase-2 edge (the register port cannot read the table
   while busy, and a front stall holds both), so an every-edge load takes the
   same row as the phase-2 load. The only other value is what an idle
   register read left in the table output, which reaches the row register
   between a start and the first phase-2 edge. It feeds only the empty slot
   ahead of point 0, whose result never reaches a bank: point 0's brackets
   are 0, and point 1 matches point 0 as its previous point before it looks
   further back. Only a weight table outside the specification (a bracket
   that is not 0 or an earlier time) could show it. The registers run now
   reads all three tables just before a start, and the mutant still passes.

101: rtl/ps_back_seq.sv:119, the drift table read on every unstalled back-end edge
   dr_addr changes only on an issue edge and table writes are dropped during
   a run, so an every-edge read reloads the row already in the drift output
   register. Between the start and the first issue it loads the row at the
   previous run's last address in place of what an idle register read left
   there. Nothing samples dr_rdata before the first step's bucket read, by
   which time both versions hold the same row, and a register-port read after
   the run makes its own read three edges before it samples.

Four-lane survivor 9
--------------------

The release 1.3 sign-off runs of the four-lane derivative (record run on
layout J5 at 6d10fd1, release run at 9439ba7) drew one more survivor, which
the three-lane runs did not draw:

9: rtl/ps_lane_front.sv:90, the run's last-point flag stuck at 1 in lane 2's copy of the control word
   last_ctrl is then 1 after the first point, so the lane's staging buffer
   counts its reads as done after the first point's second word and the lane
   never asks for a front stall again. The front end stalls for all lanes
   when any lane asks (ps_front_seq ORs the requests), and the input stage
   hands the beats to the lanes in lane order, waiting at a lane whose holder
   is full. A lane therefore never holds fewer written words than a lane
   with a higher number, and the last lane runs dry with lane 2 or before
   it, so its request covers lane 2's at the ports. This was found by
   reasoning and by the bench runs; it is not a proof.

   The front-end unit bench (tb/unit/front) now runs at the level's lane
   count and ends with one run for each lane in which that lane is fed last:
   it gets a beat only once every other lane has taken four beats more, with
   random gaps of up to two cycles a lane between beats, so that it alone
   asks for the stall (in 487 to 530 cycles of each run at three lanes,
   1,501 to 1,551 at four, seed 1). The bench fails if a lane never ran dry
   alone. ``make gate-mutants`` runs the mutant as ``last-inner-lane`` (the
   flag stuck at 1 in lane 1, an inner lane at both levels): it passes the
   ten locked bench runs and fails the unit bench (1,008 wrong asset values
   at three lanes, 1,012 at four). The same patch on lane 2 at four lanes,
   as sign-off drew it, failed the unit bench in a separate run too.
   Sign-off's own mutant check does not run the unit benches, so it still
   lists this survivor.
