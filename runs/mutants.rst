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

3: rtl/ps_sram_64x256.sv:52, '~hold' stuck at 1 in a path bank's output-register gate
   While hold is high the macro is not accessed, so the mutant only loads the
   pending read's word during the stall instead of on the first edge after
   it, and from that edge on both versions hold the same word. No register
   samples a bank output while its owner is stalled: the front stall can
   close only on lane phases 2 and 6 (it follows a staging read count by a
   fixed three edges), where the bridge loads no bank word, and the
   correlation captures its word only at its capture word, after the load
   edge.

22: rtl/ps_sram_128x64.sv:43, staging read_pending reset value stuck at 1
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
