# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

**Status: not signed off. RTL frozen at commit 8f33cb5.** `make signoff` has run from a clean checkout (run `make_signoff_f216b99`: commit 59f0502 from the global-route stage, resumed at commit f216b99 from the swap stage that it then gained) through synthesis, placement, the tree, routing, the ECO, the SLVT swap, the final database, GDS, the hand-off views, the whole `signoff run` in func and shift at SS, TT and FF, and the project's own checks. The sign-off verdict is SIGNOFF FAIL: 22 groups pass; routing, drc, lvs, slack and record pass every item and failed only on pending rows that the run made stale, which are removed; clocks (19 clock pins over 60 ps of slew at TT) and electrical (5 clock-gate test-enable pins over 320 ps) are open, and the own trunk check misses insertion, skew and the fab port-register bound. Every miss stands in `signoff/pending` and under Open items.

![Placement of the routed database of run route_first: reorder banks in the middle row with their pin channels (yellow, soft blockages), fragment SRAM at the east, register files in the south band, ring stage columns in the south band](runs/route_first_placed.png)

## Targets and measured figures

Figures come from the run named in each row; runs are recorded in `runs/`. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Transmit cycles per 4 KiB, sustained | at most 160 | 141 | bench `test=workload` | 8f33cb5 |
| Receive cycles per 4 KiB, sustained | at most 160 | 139 | bench `test=workload` | 8f33cb5 |
| Bench runs | all pass | 12 of 12, 1.4 s | `make bench` | dd390a0 |
| Coverage of the RTL | 90% of lines and branches | 100% lines (1560/1560), 99.7% branches (680/682) | `signoff --only coverage` | dd390a0 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `ci_41d4f9e` | 41d4f9e |
| core_clk setup at placement, ideal clocks | WNS at least -50 ps | +19.7 ps | `rtl_freeze_place` | 8f33cb5 |
| fab_clk setup at placement, ideal clocks | WNS at least -45 ps | +71.4 ps | `rtl_freeze_place` | 8f33cb5 |
| Placed cells, routed | 50,000 planned, 100,000 ceiling | 101,225 (6,279 taps included; fill and decap left out), of them 14,710 hold buffers after the tree and 1,389 in the ECO; signoff `size` passes | `make_signoff_f216b99` (`make check-cells`) | f216b99 |
| Standard-cell area | (outline at 50%, 2:1) | routed: 14,458 um2 (own check, taps included; 14,275 um2 in signoff), macros 13,406 um2; 50% and 2:1 would give a core of 333.8 x 166.9 um; RTL-freeze outline 326.8 x 163.4 um from `route_first` (13,293 um2) | `make_signoff_f216b99`; `route_first` | f216b99; b7e467b |
| Utilization of the core | 50% | 54.0% of 321.25 x 160.65 um (49.6% at placement) | `make_signoff_f216b99` (`make check-cells`) | f216b99 |
| SLVT share of cells | at most 28% | 4.74% of cells, 4.02% of area (routed) | `make_signoff_f216b99` (`make check-cells`) | f216b99 |
| Scan chains | every flop on a chain, none ending on a synchronizer | 17,925 flops on 8 chains (2,542 to 2,543 core, 1,335 fab); shift simulation on the final netlist (flush and a random pattern): 22,899 bits, 0 mismatches | `make_signoff_f216b99` | f216b99 |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls in 420 samples | `make_signoff_f216b99` (`make check-x`) | f216b99 |
| Gate clock-pin arrivals | within 20 ps | 0.7 ps at SS, routed | `make_signoff_f216b99` (`make trunk-report`) | f216b99 |
| Insertion delay per domain | at most 350 ps | routed, extracted: core 450.5 ps at SS, 356.5 ps at TT, 308.8 ps at FF; fab 336.2, 262.2 and 222.4 ps | `make_signoff_f216b99` (`make trunk-report`) | f216b99 |
| Skew per domain | at most 80 ps | routed, SS: core 98.7 ps (branches on 93.4, merge 85.2, reorder 80.2, rx 34.3, tx 29.6 ps), fab 67.4 ps; TT core 91.8 ps, FF 91.0 ps | `make_signoff_f216b99` (`make trunk-report`) | f216b99 |
| Port registers about the domain mean | within 25 ps | routed: fab 26.2 ps at SS, 26.3 at TT, 26.9 at FF; core 18.3, 16.2 and 22.7 ps; signoff `clocks` port items pass | `make_signoff_f216b99` | f216b99 |
| Setup at sign-off, func SS | no negative slack | func SS +12.5 ps, TT +134.4 ps, FF +183.6 ps (after the SLVT swap stage: -11.5 ps on 6 endpoints before it) | `make_signoff_f216b99`, signoff `slack` | f216b99 |
| Hold at sign-off, func SS and FF | no negative slack | func SS +13.4 ps, func FF +4.9 ps; shift SS +1.8 ps, shift FF +3.2 ps | `make_signoff_f216b99`, signoff `slack` | f216b99 |
| Global route overflow | none | 57 gcells (M4 31, M5 9, M6 7, M7 5, M3 4, M2 1), left to the detailed router | `make_signoff_f216b99` | f216b99 |
| Detailed route | no violation | 0 by the router's count after the first route and after the ECO's; signoff `routing` passes every item (0 opens, 0 shorts, 0 rule violations) | `make_signoff_f216b99` | f216b99 |
| GDS | the database's, checked | 1,106,154 vias, 2,743 of 2,743 ports labelled; signoff `drc` and `lvs` pass every item (0 wires lost, 0 cells differ; the deck's judged rules clean on 113 of 561 windows) | `make_signoff_f216b99` | f216b99 |
| Slew and capacitance | Liberty and SDC limits | 5 clock-gate test-enable pins over 320 ps at SS (worst 346 ps), 4 at TT and FF; clock pins: 19 over 60 ps at TT (worst 105.9 ps, signoff `clocks`) | `make_signoff_f216b99`, signoff `electrical`, `clocks` | f216b99 |
| Idle power against full load | at most 20% | 7.6% (8.24 of 108.12 mW of standard cells, routed, extracted parasitics) | `make_signoff_f216b99` (`make check-power`) | f216b99 |
| Sign-off in both modes at SS and FF | SIGNOFF PASS | SIGNOFF FAIL: 22 groups pass; routing, drc, lvs, slack and record pass every item and failed only on pending rows that the run made stale (removed since); clocks and electrical open | `make_signoff_f216b99` | f216b99 |
| Static IR drop | at most 3% per rail | 2.64% VDD (u_rx_fifo.g_bank[2]), 2.03% VSS; 5.60% on `make_signoff_be8d317` before the 10.8 um straps | `make_signoff_f216b99`, signoff `ir` | f216b99 |

## Flat timing

The block is one level: its sign-off timing, the `signoff` command's slack and clock checks, is already flat, with no hardened partition or black box inside it.

## Documents

- `doc/plan.rst`: the specification's sizes and budgets, units, clocking as built and floorplan
- `doc/interface.rst`: ports, formats, registers, receive rules and resets, enough to verify from
- `doc/integration.rst`: clocks, resets, pins and neighbours for chip integration
- `doc/design_review.rst`: the review table with each finding's covering test
- `doc/models.rst`: the Murphi protocol models
- `runs/`: the run table and the records of the runs

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/erquy_dpe.toml --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through scan stitching and repair, the floorplan check on the placed database, and `signoff run --early` on the repaired one.

    make signoff

builds everything from the checkout: synthesis, floorplan, grid, scan swap, placement, scan stitching, repair, clock tree (`cts`), post-tree repair, global and detailed route (`route`), the ECO on the routed database (`eco`: setup and hold repair with extracted parasitics, then a new detailed route), fill and the final database (`final`), the GDS (`gds`) and the hand-off views (`views`: GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, SDC per mode). It then runs `signoff run signoff/erquy_dpe.toml` whole and the project's own checks: the trunk report at SS, TT and FF (`make trunk-report`), idle power (`make check-power`), SLVT share and utilization (`make check-cells`), the four-state reset check in Icarus (`make check-x`) and the scan shift simulation through every chain (`make check-scan`). An own check that misses its target is open while `signoff/pending` lists its key. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to `runs/signoff.csv`, which the check `record` compares later runs with.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Open items

Figures from run `make_signoff_f216b99` unless another run is named.

- Electrical: 5 clock-gate test-enable pins over Liberty's 320 ps at SS (worst 346 ps, `_110988_/SE`), 4 at TT and FF. They share one scan_en net that runs 110 um from a BUFx6f LVT buffer to 16 copies of one gate and 6 registers (35 fF of wire). On the first route that net stood at 329 ps, over the ECO's 288 ps split threshold, but the ECO's repair_design runs first and moved its pins behind a new buffer on a net that it timed with no wire, so the split skipped it. With the split ahead of repair_design (run `eco_enable_order`, routed) the gates' pins passed at every corner, but 8 inputs of the split's own buffers, still on the net's whole span, stood at up to 348.6 ps at SS, and that route drew 2 M6.W.3 markers on M6; the order was taken back. An SLVT driver alone left 4 pins over in the flow's timing (run `eco_swap`).
- Clocks: 19 of 17,925 clock pins over 60 ps of slew at TT (worst 105.9 ps, u_reorder.read_row_q[3]), down from 159 (run `make_signoff_4c9c026`). Register-tree leaves with registers up to 86 um apart (clkbuf_3_2_0_clk_reorder_regs: 24.5 fF of wire, 110 ps at SS routed) stood under the tree stage's 90 ps split threshold on its estimate.
- Clock trunk (own check `trunk`), routed at SS: core insertion 450.5 ps (356.5 ps at TT) against 350, core skew 98.7 ps against 80 (branches on 93.4, merge 85.2, reorder 80.2 ps); fab 336.2 ps and 67.4 ps, both met; fab port registers 26.2 to 26.9 ps from their mean against 25. Eight attempts are recorded (`cts_spines`, `cts_direct_gates`, `cts_span`, `cts_split`, two tree-builder settings in `cts_leaf_pads`, `cts_late_leaves`, and its routed form in this run, which took the core from 483.9 ps and 144.8 ps). What limits it: the root mux, hub driver and hub gate take about 72 ps at SS before the hub gates, and the branch driver and the tree builder's four levels about 180 ps more; a gated register then sits behind a leaf buffer whose gate copies lie up to 100 um apart (99 ps at SS for one such leaf in run `make_signoff_4c9c026`) and the gate itself (45 to 85 ps), while the tree builder does not balance gated branches against free ones.
- `record`: runs/signoff.csv holds the figures of run `make_signoff_f216b99`, written by `make signoff SIGNOFF_FLAGS=--record`.
- The rtl check is not a full proof: it rests 179 of 57,997 compare points (18,022 of 18,201 registers' next states proved) on 64 random runs of 20,000 cycles, and compares with scan_en and scan_mode at 0.
- Two mutant survivors cannot be seen at the ports: `dpe_axi_rd` line 212 (SLVERR against DECERR, which the specification reports alike) and `dpe_rx_check` line 460 (a register that reloads the same value on every beat).
- Two branches stay uncovered: `dpe_cdc_fifo` line 104 (a defensive clamp that equal synchronizer depths make unreachable in simulation) and the else branch of `dpe_reorder` line 200 (reachable, but only with a one-cycle read stall lined up to a row, which the ports do not control).
- `tx_axis_tready` reaches the transmit segmenter's ready logic through three gates, and `csr_hsel` and `m_axi_wready` through two gates and an inverter; every other input has at most two levels before a flop, and every output comes from a flop or is a listed constant.
- The idle-power check takes its combinational share from the tool's propagation, not from simulation, and its activity comes from the RTL bench.
- Each ECO route is a new detailed route of the whole block, so its rule results can change from run to run: run `eco_enable_order`'s route drew 2 M6.W.3 markers (an M6 vertical width at an even multiple of the minimum) where run `make_signoff_f216b99`'s had none. Nothing in the flow checks the double-width M6 pieces before sign-off.
- The ECO's detailed route routes the whole block again (about 50 minutes), because the router, given global routes for every net, reroutes every net. A route that kept the wires of the nets the repair left alone (1,373 changed nets unrouted) took more memory than the machine has, 30.9 GB at a fifth of its first iteration (run `eco_incremental`).
- The floorplan keeps its own sizing (core 321.25 x 160.65 um); with this run's cell area the cells and macros fill 54.0% of it.
