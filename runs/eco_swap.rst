Threshold-voltage swap after the ECO
====================================

Question: can the last setup misses after the ECO's new detailed route be mended without another detailed route?

Input: the ECO's routed database and its extraction (eco.odb, eco_after.spef) of run make_signoff_f216b99, at
commit 59f0502. After the ECO's new route the flow's timing read setup -11.51 ps and hold +4.85 ps (flow SDC, SS for
setup, FF for hold); sign-off's slack group read the same database at func SS -11.51 ps, 6 of 39,369 endpoints
(u_reorder.head_psn[0] to u_merge.prefetch_ref_q[12]), in the first, stopped sign-off pass of that run.

Trial (flow/eco_swap.tcl, 4 threads, 21:20): the worst path to each endpoint within 5 ps of a miss; every cell on
it that is neither a register, a clock gate nor on a clock net, and has an SLVT flavor, takes that flavor by
swapMaster. ASAP7's flavors share their layout (checked by the stage: cell size and every pin's box), so every wire
still reaches its pin. The first trial passed the margin to the timer in seconds, while the timer takes the SDC's
unit (ps), and mended only the one failing endpoint (6 cells, +1.66 ps); with the margin in ps:

.. code-block:: text

   SWAP before: setup -11.51 ps, hold 4.85 ps
   SWAP round 1: 6 endpoints within 5.0 ps, 10 cells to SLVT, setup 12.48 ps
   SWAP cells kept on SLVT: 10, taken back for hold: 0
   SWAP after: setup 12.48 ps, hold 4.85 ps

Bad input: with the twin replaced by BUFx16f_ASAP7_75t_SL for every cell (a copy of the script, not committed), the
stage stopped with "SWAP: wire29034 changed size from BUFx2_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL", exit 1, and wrote
no database.

Outcome: the stage runs after the ECO in make (swap.odb, read by the final stage), from commit f216b99.

Second trial, slew (flow/eco_swap.tcl with a slew section, not kept; same input, 22:00): after the setup swaps, the
driver of each clock gate's test-enable or enable net with a pin over 304 ps at SS took its SLVT flavor. Two
drivers were swapped (load_slew29072, BUFx6f LVT, on the net of _110988_ and its 15 copies; load_slew2444, BUFx16f),
and 4 enable pins were still over 320 ps in the flow's timing: the 110 um of wire, not the driver, sets that slew.
The section was taken out again; the item stays open (signoff/pending, electrical).
