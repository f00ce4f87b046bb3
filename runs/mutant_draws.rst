Mutant survivors of other draws
===============================

The default draw of the sign-off command's mutants passes on both
configurations (28 of 30 over all modules, 20 of 20 in control logic). The
draws of seeds 2 to 11 on the counter clear ECO's configuration, made to put
mutants into the clear logic (record *Counter clear ECO*, section *Mutants
in the clear logic*), left 77 survivors, and four of the eight complete
draws missed the bar of 26 of 30 over all modules. The design is unchanged.
The testbench has new cases in seven of its runs, written from the
Angora-PCS specification and the Angora-PCS interface, and the ECO's bench
patch (``eco/counter_clear/tb.patch``) was written again so that it applies
to the new bench without fuzz. No run was added, because the ECO's bench
already has the twelve runs that the sign-off command allows.

Each seed was drawn again on the patched copy with the new bench, two draws
side by side at three jobs each::

   signoff run signoff/angora_pcs_counter_clear.toml --only mutants -j 3 --seed N --out build/survivors_seedN

Before and after
----------------

"All" and "control" are mutants caught of those judged, against the bars of
26 of 30 and 14 of 20. A draw depends on the RTL alone, so the draws are the
same mutants.

.. code-block:: text

   Seed  Before all  Before control  Before check  After all  After control  After check  Wall time after
   2     26/30       18/20           PASS          27/30      20/20          PASS         326 s
   3     26/30       15/20           PASS          30/30      16/20          PASS         415 s
   4     20/30       14/20           FAIL          21/30      17/20          FAIL         663 s
   5     23/30       15/20           FAIL          27/30      17/20          PASS         464 s
   6     23/30       18/20           FAIL          29/30      19/20          PASS         330 s
   8     28/30       15/20           PASS          30/30      15/20          PASS         410 s
   10    21/30       16/20           FAIL          26/30      17/20          PASS         509 s
   11    26/30       19/20           PASS          26/30      19/20          PASS         413 s

Seed 4 still misses the bar over all modules. Its mutant 1 (bank 16,
``has_older_miss[0]`` inverted) was caught before by the random traffic at
the end of ``test=order_illegal_parity`` and now survives: the new cases run
before that traffic and change its random sequence, so the hit that exposed
it no longer lands in entry 0 behind an older miss.

Survivors by cause
------------------

Every survivor of the first draws, by the behaviour that no run observed,
with the run that now catches it ("survives" where none does). ``sN-M`` is
mutant M of seed N.

.. code-block:: text

   Every survivor of the first draws, grouped by the behaviour that no run
   observed, with the run that now catches it.

   Test mode capture (no run raised test_mode):
     s2-17 pcs_clock_mux.sv:20 select_n stuck at 1 (clk_fab test mux)     reset_both
     s5-19 pcs_clock_mux.sv:15 test_mode stuck at 0 (clk_fab test mux)     reset_both
     s10-17 pcs_clock_mux.sv:20 clk_scan stuck at 0 (clk_fab test mux)     reset_both
     s5-8, s8-2 pcs_clock_switch.sv:94 test_mode stuck at 0 (clk_sch mux)  reset_both
     s6-14 pcs_clock_gate.sv:9 test_enable stuck at 0, descriptor store read gate   survives

   Rate switch and new work (no request behind the RATE_SEL write was ready
   during DRAIN):
     s6-28 pcs_pc_arbiter.sv:161 hold_new stuck at 0, PC0 column, bank 2  rate_switch
     s6-29 pcs_pc_arbiter.sv:203 hold_new stuck at 0, PC1 row             rate_switch

   clk_fab reset while clk_sch is stopped (the stop never outlasted the reset):
     s10-16 pcs_sync.sv:14 u_fab_echo_sync.q stuck at 0                   rate_switch
     s2-6, s3-108, s4-14 angora_pcs.sv:171/173 echo_low_seen              survive

   Reset values after rst_sch_n during a PHY update:
     s6-26 pcs_rate_ctrl.sv:289 reset of dfi_phyupd_ack lost              reset_sch

   Urgency and the row pick (no case put a non-urgent bank first in round
   robin against an urgent one):
     s3-4 entry_urgent[1] stuck at 1, bank 21                             direction_hold
     s4-25, s5-27 nearly_full count bit 2 stuck at 1, banks 17 and 30     direction_hold
     s8-101, s11-94 alloc_select[3] stuck at 1 for entry_urgent            survive
     s4-0 row_rank[3] stuck at 0 in refresh_rank_urgent                    survives
     s4-24 row_mask bit 2 stuck at 1 (round robin mask)                    survives

   Bus grant between the pseudo-channels:
     s2-94 favor_pc1 inverted, s6-10 pc0_wins inverted                     direction_hold
     s10-7 conflict with row_act[1] stuck at 1                             direction_hold

   Direction hold order matrix and wait counters (only six bank pairs were
   tried):
     s3-20, s5-21, s6-2, s10-26 waited_longer and pass_order_next bits     direction_hold
     s3-21 row_granted inverted in the stale mask, PC1                     direction_hold
     s10-102 wait_left[4] stuck at 0, bank 21                              direction_hold
     s10-23 wait_clear stuck at 1, bank 11                                 order_illegal_parity
     s10-107, s11-20 wait_clear terms stuck at 0, banks 21 and 16          survive
     s3-103 col_is_oldest stuck at 0, bank 4                               survives

   Bypass count and row close (no check that exactly BYPASS_LIMIT hits pass,
   or that the wait counter closes the row):
     s2-97, s6-107 col_bypass inverted, banks 31 and 14                    order_illegal_parity
     s5-99 wait_clear ~any_valid stuck at 1, bank 26                       order_illegal_parity
     s4-21 oldest[4] stuck at 0 in oldest_miss, bank 11                    direction_hold
     s6-20 oldest_miss stuck at 0, bank 21                                 direction_hold
     s5-101 bypass_left bit 2, s6-99 ~cand_col_half inverted              survive
     s4-26 has_older_miss entry 0, s11-21 miss[5] inverted                 survive

   Refresh with open rows (no case left every row open while idle, and only two
   banks were tried as a refresh target with hits):
     s3-96 refresh_close ~any_valid stuck at 0, bank 5                     refresh_limit
     s4-102, s5-90 refresh_close ~any_valid stuck at 1, banks 28 and 24    refresh_limit
     s5-22 pre_candidate stuck at 0 in cand_row_refresh, bank 0            survives
     s11-2 row_refresh[14] stuck at 0 in refresh_waiting, PC1              survives
     s10-2 rfc_ready stuck at 1, bank 14                                   survives

   Timing values (every value stayed below 256 nCK, and nothing checked that a
   command comes no later than its spacing allows):
     s3-12 tRAS hi bit 8 stuck at 0 (pcs_config.sv:169)                    config
     s8-3 tRC lo bit 7 stuck at 1                                          config
     s4-10 tREFIpb lo bit 3 stuck at 0                                     survives
     s3-98 count - 1 bit 7, s10-93 tFAW count bit 6, PC1 counters          survive
     s4-22 load[12] stuck at 0 in ready_next (tFAW slot 1)                 survives
     s4-5, s4-105, s8-92 bank timer count bits                             survive
     s5-105 rfc_count reset value bit 6, bank 20                           survives
     s5-98 bank timer open flag reset lost, bank 13                        survives

   Other control and queue logic:
     s10-106 clock switch busy_b stuck at 0                                survives
     s4-94 rate_ctrl count reset value bit 6                               survives
     s4-100 op_srx stuck at 1 in self_refresh_next                         survives
     s8-102 row_group[1] stuck at 1, s8-107 ~granted_last stuck at 1,
     s8-108 col_valid stuck at 1 for col_mask                              survive
     s4-28, s10-27, s10-30 queue occupancy and free entry bits             survive
     s2-26 row_pick[10] stuck at 1 in row_pick_addr bit 17                 survives
     s3-110 desc_read_enable bank group compare stuck at 1                 survives
     s5-12 dispatch pop_enable stuck at 1                                  survives
     s10-10 credit take_reset constant                                     survives
     s5-17, s11-6 first stage of a reset synchronizer stuck at 1           survive
     s2-11 ingress register_known compare, address bit 3                   survives

Tests added
-----------

.. code-block:: text

   Each case checks a behaviour that the specification or the interface states.
   Runs are named by their plusargs.

   test=direction_hold
     case_urgent_rank. For each bank of each pseudo-channel in turn, a bank with
     two requests below QOS_URGENT sits right above the last row grant and an
     urgent request waits in a later bank. The urgent bank must get the first row
     command. Specification, Scheduling (Urgency, Picks).
     case_row_conflicts. Sixteen rounds in which both pseudo-channels have a
     precharge, then an activate, ready in the same cycle. The precharges go out
     together, an urgent activate wins, and ties alternate. Specification,
     Scheduling (Bus grant).
     case_row_bits. Rows of all ones, then all zeros, in every bank in both
     orders. Specification, Addresses and formats.
     case_wait_closes_row (misses in entries 3 and 4) and case_wait_chain.
     Sixteen banks pass WAIT_LIMIT one after another under a PHY update, with
     alternating directions. Every first half must go in the direction of the
     longest waiter still queued. The passing orders are the zigzag Hamiltonian
     paths and their reverses, 16 chains a pseudo-channel, so that every ordered
     pair of banks passes the limit one right after the other once. 512 first
     halves are checked. Specification, Scheduling (Direction hold).

   test=order_illegal_parity
     case_bypass_count. In every bank, exactly BYPASS_LIMIT (1 to 8) hits pass an
     older miss in entries 1 to 4. case_wait_closes_row (entries 1 and 2): with
     WAIT_LIMIT 16 and BYPASS_LIMIT 10 the wait counter closes the row before the
     bypass limit. Specification, Scheduling (Row candidate, Urgency); interface,
     Where requests meet.

   test=refresh_limit
     Idle with every row open over 18 intervals: the debt never exceeds 2.
     case_refresh_target_hits for all 16 banks of each pseudo-channel as the
     target (it was run for two banks before). Specification, Refresh and
     Scheduling (Row candidate).

   test=rate_switch
     case_switch_holds_new_work, four times. A second half is kept pending by a
     tCCD_L of 200 nCK, so DRAIN lasts, and row hits and misses to every bank
     follow the RATE_SEL write. None may issue an activate or a first half before
     the switch ends. Specification, Sequences (Rate switch).
     case_fab_reset_clock_held. clk_hbm_b is held low, as a PLL still locking
     would, during a switch to 600 MHz, and rst_fab_n is pulsed while clk_sch is
     stopped. fab_req_ready must stay low for the 300 ns that the clock is held.
     Interface, Where requests meet (rst_fab_n while clk_sch is stopped).

   test=reset_sch
     case_reset_in_update. rst_sch_n while dfi_phyupd_ack is high, at the rate
     that the strap does not select. dfi_phyupd_ack and dfi_init_start must be
     low at the first clk_sch edge after the reset, where dfi_frequency returns
     to the strap. Interface, Resets. The bench's check that the acknowledge
     falls within four cycles of the request now stands aside across a clk_sch
     reset.

   test=reset_both
     case_scan_capture. With test_mode high and every other clock still running,
     both resets are pulsed. The reset credit and fab_req_ready must appear on
     clk_scan alone, and every output must change on a clk_scan edge. A normal
     reset follows. Interface, Ports (test_mode); specification, Clocks (Clock
     switch).

   test=config
     case_timing_values in each set: tRAS of 300 nCK, a short tREFIpb of 72 nCK
     and, in the 800 MHz set, the pseudo-channel spacings at 400 nCK.
     case_activate_after_trc in each set: with tRC above tRAS plus tRP, a row miss
     in an idle pseudo-channel activates within 3 cycles of when tRC, tRP and
     tRFCpb allow it. Specification, Timing parameters.

Survivors that stay
-------------------

.. code-block:: text

   Proved or argued harmless, or unreachable in functional operation:
     s2-11: bit 3 of the address is cleared only in the compare with 0x2F. Any
     address above 0x2F keeps bit 4 or 5 set, so it stays above 0x2F, and the
     compare never changes. The proof timed out.
     s6-14: the read gate's test enable is scan_en, which is 0 in the functional
     modes. Only scan shift sees it.
     s5-12: the ingress FIFO's read side is held in reset while pop_enable is low,
     so the FIFO reads empty and head_valid stays low either way.
     s10-10: a reset credit is only requested in the post-reset sequence, when
     no completion can be pending.
     s4-22: the ready flag of a tFAW slot is wrong for one cycle after its load,
     and the slot is read only four activates later.
     s4-5: a bank timer stops at 1 instead of 0, and ready is count <= 2 either
     way.
     s3-110: the other bank groups' descriptor stores are read as well, and no
     output uses those reads.

   Short tests not found or not written in the time:
     s2-6, s3-108, s4-14 (echo_low_seen): the write pointer of the ingress FIFO
     resets early after a clk_fab reset. This matters only when clk_sch is
     stopped with packets in the FIFO, and the held clock case did not expose it.
     s4-10: the short tREFIpb phase at 600 MHz should show refreshes running
     ahead of the debt. It did not, and the cause was not found.
     s10-93, s3-98: in the 400 nCK case tRRD was set with tFAW, so tFAW never
     binds. tRRD should stay short there.
     s2-26: the row of a bank's candidate leaks into another bank's activate only
     while that bank has a queued entry with row bit 17 set. The row bits case
     leaves the other banks idle.
     s4-26, s11-21, s4-1: a miss in entry 0, or a hit in entry 0 or 5 behind an
     older miss, which the bypass cases do not place.
     s10-107, s11-20, s3-103: the wait counter reload at the last half of a
     bank's oldest entry. Only a bank with two entries shows it.
     s5-101, s6-99: bypass_left. The bypass count case should have caught them
     and did not, and the cause was not found.
     s8-101, s11-94 (entry_urgent of entry 3), s4-0, s4-24, s5-22, s11-2,
     s10-2, s10-106, s4-94, s4-100, s8-102, s8-107, s8-108, s4-28, s10-27,
     s10-30: each needs its own directed case, and none was written.
     s5-17, s11-6: a reset synchronizer one stage short releases one edge early.
     The specification gives no edge count for the release.
   Long counters and timers that only delay a command (s4-105, s8-92, s5-105,
   s5-98) need a check that a command is not late, which exists only for the
   precharge after a write and, now, the activate after tRC.

Checks on the new bench
-----------------------

``signoff run CONFIG --only design,bench`` passes on both configurations.
The runs together simulate in 7.2 s (released) and 16.9 s (ECO, 17.0 s
before), under the sign-off command's 40 s. The default draw and coverage
(``--only design,bench,coverage,mutants``) pass on both: 99.4% of lines and
98.9% of branches with 28 of 30 and 20 of 20 released, 99.6% and 99.2% with
28 of 30 and 20 of 20 on the ECO's copy.

With the new bench, ``signoff run CONFIG --only gatesim,bench,coverage`` (``-j 5``)
passes on both layouts, each run on the synthesised and the routed netlist
from three random starts and all ones: 22 of 22 gatesim items on release
1.0.2's layout (253 s) and 24 of 24 on release 1.1.1's ECO layout (310 s).
The own gate-level runs at both corners and the four-state run, which have
benches of their own, give the same figures as before on both layouts:
every replay passes, the same commands are compared (270, 181 and 93 at the
slow corner), and only the rate switch's phase fails, as listed in
``signoff/pending``. Four-state: 0 unknown samples on both.

The full sign-off runs of the two configurations were not repeated with the
new bench; their figures in ``runs/signoff.csv`` come from the bench before
it, and the mutants, coverage, bench and gatesim checks above are the ones
that read the bench.

Not run: seeds 1, 7, 9 and 12 were not drawn again, because their first
draws were stopped early, and seed 4 was not drawn again after the cases
above.
