# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

**Status: not signed off. RTL frozen at commit 8f33cb5.** The frozen RTL is placed, scan-stitched, clock-tree built, routed with no detailed-route violation and streamed to a checked GDS at full size (run `route_first`). The sign-off groups on it pass placement, grid, macros, routing, parasitics, corners, DRC and LVS, and fail equiv, rtl, power and ir on one found cause (the SRAM clock pins were hung on other gates' leaves, fixed in the tree stage but not yet routed), slack, electrical, structure and crossings; the clock trunk misses its insertion and skew limits. See Open items and `signoff/pending`.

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
| Placed cells after global route | 50,000 planned, 100,000 ceiling | 94,664 (taps included) | `route_first` | b7e467b |
| Standard-cell area after global route | (outline at 50%, 2:1) | 13,293 um2; macros 13,406 um2; outline 326.8 x 163.4 um | `route_first` | b7e467b |
| Utilization of the core | 50% | 51.7% of 321.35 x 160.65 um | `route_first` | b7e467b |
| SLVT share of cells | at most 28% | 2.63% (routed) | `route_first` (`make check-cells`) | b7e467b |
| Scan chains | every flop on a chain, none ending on a synchronizer | 17,949 flops on 8 chains (2,546 to 2,547 core, 1,335 fab); shift simulation on the final netlist: 22,939 bits, 0 mismatches | `route_first` (`make check-scan`) | b7e467b |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls | `make check-x` | 64d821a |
| Gate clock-pin arrivals | within 20 ps | 0.5 ps at SS | `cts_direct_gates`, `cts_span` | b7e467b |
| Insertion delay per domain | at most 350 ps | routed, SS, extracted: core 523 ps, fab 448 ps; next tree at placement: core 536, fab 312 | `route_first`; `cts_span` | b7e467b |
| Skew per domain | at most 80 ps | routed: core 207 ps, fab 236 ps; next tree: core 217, fab 71 | `route_first`; `cts_span` | b7e467b |
| Port registers about the domain mean | within 25 ps | routed: core 45 ps, fab 119 ps | `route_first` | b7e467b |
| Setup at sign-off, func SS | no negative slack | -82.0 ps, 390 endpoints | `route_first`, signoff `slack` | b7e467b |
| Hold at sign-off, func SS and FF | no negative slack | -128.9 ps SS, -105.6 ps FF (2,273 endpoints) | `route_first`, signoff `slack` | b7e467b |
| Global route overflow | none | 33 gcells beside the ring pins, left to the detailed router (249 before the ring-layer reserve) | `route_first` | b7e467b |
| Detailed route | no violation | 0 after 7 passes; signoff `routing` 5 of 5 | `route_first` | b7e467b |
| GDS | the database's, checked | 246,243 instances, 1,002,312 vias, 2,743 of 2,743 ports labelled; DRC 3 of 3, LVS 7 of 7 | `route_first` | b7e467b |
| Clock-pin slew and capacitance | Liberty and SDC limits | 261 clock pins over 320 ps at SS (worst 430 ps) | `route_first`, signoff `electrical` | b7e467b |
| Idle power against full load | at most 20% | 5.2% (5.02 of 96.92 mW at TT, routed, extracted parasitics) | `route_first` (`make check-power`) | b7e467b |
| Sign-off in both modes at SS and FF | SIGNOFF PASS | not signed off; groups run apart on the routed database, misses in `signoff/pending` | `route_first` | b7e467b |
| Static IR drop | at most 3% per rail | not yet measured | | |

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

builds everything from the checkout: synthesis, floorplan, grid, scan swap, placement, scan stitching, repair, clock tree (`cts`), post-tree repair, global and detailed route (`route`), fill and the final database (`final`), the GDS (`gds`) and the hand-off views (`views`: GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, SDC per mode). It then runs `signoff run signoff/erquy_dpe.toml` whole and the project's own checks: the trunk report at SS, TT and FF (`make trunk-report`), idle power (`make check-power`), SLVT share and utilization (`make check-cells`), the four-state reset check in Icarus (`make check-x`) and the scan shift simulation through every chain (`make check-scan`). An own check that misses its target is open while `signoff/pending` lists its key.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Open items

- The routed database of `route_first` is functionally wrong: after the tree, SRAM clock pins behind fine-grained gates were hung on the nearest leaf of their branch, which could be another gate's, so the transmit register files were written under another enable (signoff `equiv`: 18 macro clock inputs differ; `rtl`; the workload fails on the final netlist, so `power` and `ir` cannot run). The tree stage at commit b7e467b gives each such pin its own copy of its own gate, and each ungated pin a leaf buffer of its register tree (run `cts_span`); it is not yet routed.
- Clock trunk (own check `trunk`): routed, core 523 ps insertion and 207 ps skew, fab 448 ps and 236 ps, against 350 and 80; port registers 45 ps (core) and 119 ps (fab) from their mean against 25. With the tree of `cts_span`, fab meets both (312 ps, 71 ps) and core does not (536 ps, 217 ps). Three attempts are recorded (`cts_spines`, `cts_direct_gates`, `cts_span`). What limits the core: about 150 ps go to the hub and the wire from each branch driver to its root before the tree builder's own levels, and a few gate copies end behind the wire-repair buffers of the longest branches.
- Timing at sign-off (`slack`): setup -82.0 ps at SS into a reorder bank's write data; hold -128.9 ps at SS and -105.6 ps at FF, 2,273 endpoints at FF, many of them scan links between flops on different gate copies. Hold repair with global-route parasitics was too slow to keep in the stage, and the ECO on the routed database is not written yet. Ordering each chain by clock gate as well as by place would shorten most scan links' skew.
- Electrical: 261 clock pins over the 320 ps slew at SS behind direct-driving gate copies of the routed tree; the tree of `cts_span` copies gates by span.
- Structure: 44 inputs that the specification leaves unread (CSR word-address bits 1:0, htrans bit 0, write-data bits above each register's width) still need their [[allow]] rows. Crossings: the configuration has no [[crossing]] entries yet (30 schemes drafted by the tool).
- `make signoff` has not yet run from a clean checkout, and `signoff run` has not yet run whole on a routed database; this session ran its groups apart. The clocks check, gatesim and the TT and FF trunk reports on the routed database had not finished when this was written.
- Two mutant survivors cannot be seen at the ports: `dpe_axi_rd` line 212 (SLVERR against DECERR, which the specification reports alike) and `dpe_rx_check` line 460 (a register that reloads the same value on every beat).
- Two branches stay uncovered: `dpe_cdc_fifo` line 104 (a defensive clamp that equal synchronizer depths make unreachable in simulation) and the else branch of `dpe_reorder` line 200 (reachable, but only with a one-cycle read stall lined up to a row, which the ports do not control).
- `tx_axis_tready` reaches the transmit segmenter's ready logic through three gates, and `csr_hsel` and `m_axi_wready` through two gates and an inverter; every other input has at most two levels before a flop, and every output comes from a flop or is a listed constant.
- The idle-power check (5.2% on the routed database) takes its combinational share from the tool's propagation, not from simulation, and its activity comes from the RTL bench, so the routed netlist's SRAM clock fault above does not show in it.
- The floorplan's own sizing gave 51.7% utilization after the tree and repairs; the next floorplan takes the RTL-freeze outline (core 326.8 x 163.4 um).
