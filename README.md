# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

**Status: not signed off. RTL frozen at commit 8f33cb5.** `make signoff` has run from a clean checkout of commit 4c9c026 (run `make_signoff_4c9c026`) through synthesis, placement, the tree, routing, the ECO, the final database, GDS, the hand-off views, the whole `signoff run` in func and shift at SS, TT and FF, and the project's own checks. The run stopped once at the GDS stage's own via count, which was wrong for stacked vias; the corrected check (commit 02fc7ca) was applied to that checkout and the run resumed from the GDS stage. The sign-off verdict is SIGNOFF FAIL: 16 groups pass, among them equiv, structure, bench, coverage, mutants, power, parasitics, corners, sdc, constrained and exceptions; rtl, gatesim, ir and goals pass every item and failed only on pending rows that the run made stale; crossings failed on names that the new synthesis keeps and passes with the corrected configuration (commit 5f1dc10); routing, drc and lvs fail, slack, clocks and electrical are open. Every miss stands in `signoff/pending` and under Open items.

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
| Placed cells, routed | 50,000 planned, 100,000 ceiling | 101,270 (6,279 taps included; fill and decap left out), of them 15,498 hold buffers after the tree and 628 in the ECO; signoff `size` passes | `make_signoff_4c9c026` (`make check-cells`) | 4c9c026 |
| Standard-cell area | (outline at 50%, 2:1) | routed: 14,460 um2 (own check, taps included; 14,277 um2 in signoff), macros 13,406 um2; 50% and 2:1 would give a core of 333.8 x 166.9 um; RTL-freeze outline 326.8 x 163.4 um from `route_first` (13,293 um2) | `make_signoff_4c9c026`; `route_first` | 4c9c026; b7e467b |
| Utilization of the core | 50% | 54.0% of 321.25 x 160.65 um (49.6% at placement) | `make_signoff_4c9c026` (`make check-cells`) | 4c9c026 |
| SLVT share of cells | at most 28% | 4.47% of cells, 3.78% of area (routed) | `make_signoff_4c9c026` (`make check-cells`) | 4c9c026 |
| Scan chains | every flop on a chain, none ending on a synchronizer | 17,925 flops on 8 chains (2,542 to 2,543 core, 1,335 fab); shift simulation on the final netlist (flush and a random pattern): 22,899 bits, 0 mismatches | `make_signoff_4c9c026` | 4c9c026 |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls in 420 samples | `make_signoff_4c9c026` (`make check-x`) | 4c9c026 |
| Gate clock-pin arrivals | within 20 ps | 0.7 ps at SS, routed | `make_signoff_4c9c026` (`make trunk-report`) | 4c9c026 |
| Insertion delay per domain | at most 350 ps | routed, SS, extracted: core 483.9 ps, fab 349.1 ps (TT: core 381.7 ps; FF: 327.3 ps) | `make_signoff_4c9c026` (`make trunk-report`) | 4c9c026 |
| Skew per domain | at most 80 ps | routed, SS: core 144.8 ps, fab 78.4 ps; tree stage with leaf splits and late leaves (not routed): core 382.0 to 475.7 ps, fab 279.8 to 347.1 ps | `make_signoff_4c9c026`; `cts_late_leaves` | 4c9c026; 8be1e1c |
| Port registers about the domain mean | within 25 ps | routed: fab 25.7 ps at SS, core 26.2 ps at FF (core 15.8 ps at SS); signoff `clocks` port items pass | `make_signoff_4c9c026` | 4c9c026 |
| Setup at sign-off, func SS | no negative slack | func SS -37.7 ps (41 endpoints, after the ECO's reroute); TT +106.2 ps, FF +173.4 ps | `make_signoff_4c9c026`, signoff `slack` | 4c9c026 |
| Hold at sign-off, func SS and FF | no negative slack | func SS +12.5 ps; func FF and shift FF -2.9 ps (2 scan inputs) | `make_signoff_4c9c026`, signoff `slack` | 4c9c026 |
| Global route overflow | none | 63 gcells, left to the detailed router | `make_signoff_4c9c026` | 4c9c026 |
| Detailed route | no violation | 0 by the router's count after the first route and after the ECO's; signoff `routing` passes 5 of 5 on the first route and fails on the ECO's (no minimum-area patches) | `make_signoff_4c9c026` | 4c9c026 |
| GDS | the database's, checked | 243,631 instances, 1,094,588 vias, 2,743 of 2,743 ports labelled; signoff `drc` and `lvs` fail (9 M2 wire ends lost in streaming; markers on the ECO's route) | `make_signoff_4c9c026` | 4c9c026 |
| Slew and capacitance | Liberty and SDC limits | 16 clock-gate test-enable pins over 320 ps at SS (worst 378 ps); port buffers pass; clock pins: 159 over 60 ps at TT (signoff `clocks`) | `make_signoff_4c9c026`, signoff `electrical`, `clocks` | 4c9c026 |
| Idle power against full load | at most 20% | 7.7% (8.32 of 108.64 mW of standard cells, routed, extracted parasitics) | `make_signoff_4c9c026` (`make check-power`) | 4c9c026 |
| Sign-off in both modes at SS and FF | SIGNOFF PASS | SIGNOFF FAIL: 16 groups pass; misses in `signoff/pending` | `make_signoff_4c9c026` | 4c9c026 |
| Static IR drop | at most 3% per rail | 2.64% VDD (u_rx_fifo.g_bank[2]), 2.03% VSS; 5.60% on `make_signoff_be8d317` before the 10.8 um straps | `make_signoff_4c9c026`, signoff `ir` | 4c9c026 |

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

Figures from run `make_signoff_4c9c026` unless another run is named.

- Routing, DRC and LVS. The first detailed route of the run passes the sign-off group routing (5 of 5, on its route.odb), but the ECO wrote its database after extract_parasitics, which reorders every net's wire and drops all of the router's minimum-area patches (157,669; run `eco_patches`): the sign-off rule deck then found 28,037 M2 minimum-area markers and some 10,000 corner-spacing markers on M2 to M5, and the rewritten wires' zero-extension ends lost 9 M2 wire ends between the database and the GDS. The ECO now routes in a session of its own and writes its database before it extracts (flow/eco_route.tcl), not yet run through make.
- Setup func SS -37.7 ps (41 endpoints): the ECO met setup on the extracted route (+1.2 ps) and lost it on the new detailed route; with a 40 ps margin a trial ended at -54.4 ps (run `eco_patches`). The repair times the nets that it creates or changes with no wire beside the extracted SPEF of the rest, so it is optimistic for its own changes; the margin was taken back and the cause is open. Hold is -2.9 ps at FF in both modes (2 scan inputs).
- Electrical: 16 clock-gate test-enable pins at up to 378 ps against 320 at SS, on scan_en nets that a gate's copies share and that repair_design does not touch; the ECO now splits them (commit e324adb; 5 nets, 35 buffers in run `eco_patches`), not yet through sign-off.
- Clocks: 159 clock pins over 60 ps of slew at TT (worst 204 ps) under register-tree leaves that drive registers up to 100 um apart. The tree stage now splits such leaves and moves late leaf drivers to earlier nets of their branch (commit 8be1e1c, run `cts_late_leaves`: at the tree stage the core's latest register 501.5 to 475.7 ps, the fab's 360.8 to 347.1 ps, the worst register-tree leaf slew 234 to 84 ps), not yet routed.
- Clock trunk (own check `trunk`), routed at SS: core insertion 483.9 ps (381.7 ps at TT) against 350, core skew 144.8 ps against 80 (branches on 124.5, merge 103.9, reorder 97.1 ps); fab 349.1 ps and 78.4 ps, both met; port registers 25.7 ps (fab, SS) and 26.2 ps (core, FF) from their mean against 25. Seven attempts are recorded (`cts_spines`, `cts_direct_gates`, `cts_span`, `cts_split`, two tree-builder settings in `cts_leaf_pads`, `cts_late_leaves`). What limits it: the root mux, hub driver and hub gate take about 95 ps at SS and the branch driver with its pads another 20 to 65 ps before the tree builder's root; the tree builder's level buffers, legalized around the reorder banks, zig-zag (one merge twig runs 135 um east and back), and a gate with 16 registers adds 40 to 80 ps.
- `record`: no runs/signoff.csv; `make signoff SIGNOFF_FLAGS=--record` writes it.
- The clean checkout of the run lay outside the project's folder, so `lock` was not applicable there; it passes in the function checks that CI runs.
- The rtl check leaves 591 signals out because they stay X in the RTL's random cycles (m_axi_awaddr[9] and on), and rests 177 of 57,997 points on random cycles.
- Two mutant survivors cannot be seen at the ports: `dpe_axi_rd` line 212 (SLVERR against DECERR, which the specification reports alike) and `dpe_rx_check` line 460 (a register that reloads the same value on every beat).
- Two branches stay uncovered: `dpe_cdc_fifo` line 104 (a defensive clamp that equal synchronizer depths make unreachable in simulation) and the else branch of `dpe_reorder` line 200 (reachable, but only with a one-cycle read stall lined up to a row, which the ports do not control).
- `tx_axis_tready` reaches the transmit segmenter's ready logic through three gates, and `csr_hsel` and `m_axi_wready` through two gates and an inverter; every other input has at most two levels before a flop, and every output comes from a flop or is a listed constant.
- The idle-power check takes its combinational share from the tool's propagation, not from simulation, and its activity comes from the RTL bench.
- The ECO's detailed route routes the whole block again (54 minutes in this run), because the router, given global routes for every net, reroutes every net.
- The floorplan keeps its own sizing (core 321.25 x 160.65 um); with this run's cell area the cells and macros fill 53.6% of it.
