# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

**Status: not signed off. RTL frozen at commit 8f33cb5.** `make signoff` has run once from a clean checkout (run `make_signoff_be8d317`): it routed the block with the current tree, repaired it by ECO on the routed database, and stopped at the final stage's own constraint check on 9 registers whose gate clock pins the tree builder had left open. The tree stage now joins such pins (commit 4dbbd6c), not yet rerun through make. On that database, patched by hand in the same way and routed again, `signoff run --only timing` and `--only logic,power,ir` give: setup met in both modes at SS and FF; hold short by at most 17.6 ps on a few port and scan paths; equiv, structure, crossings, parasitics, corners and power passing; rtl, ir and electrical open. The whole `signoff run` has not yet run on a routed database of the current tree. See Open items and `signoff/pending`.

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
| Placed cells, routed | 50,000 planned, 100,000 ceiling | 100,237 (taps included; fill and decap left out), of them 16,287 hold buffers; 94,664 on `route_first` | `make_signoff_be8d317` (patched; `make check-cells`) | be8d317 |
| Standard-cell area | (outline at 50%, 2:1) | routed: 14,053 um2, macros 13,406 um2 (50% and 2:1 would give 331.4 x 165.7 um); RTL-freeze outline 326.8 x 163.4 um from `route_first` (13,293 um2) | `make_signoff_be8d317` (patched); `route_first` | be8d317; b7e467b |
| Utilization of the core | 50% | 53.2% of 321.35 x 160.65 um (51.7% on `route_first`) | `make_signoff_be8d317` (patched) | be8d317 |
| SLVT share of cells | at most 28% | 2.87% of cells, 2.63% of area (routed) | `make_signoff_be8d317` (patched; `make check-cells`) | be8d317 |
| Scan chains | every flop on a chain, none ending on a synchronizer | 17,949 flops on 8 chains (2,546 to 2,547 core, 1,335 fab); shift simulation on the final netlist: 22,939 bits, 0 mismatches | `route_first` (`make check-scan`) | b7e467b |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls | `make check-x` | 64d821a |
| Gate clock-pin arrivals | within 20 ps | 0.5 ps at SS | `cts_direct_gates`, `cts_span` | b7e467b |
| Insertion delay per domain | at most 350 ps | routed, SS, extracted: core 434.4 ps, fab 319.3 ps (TT: core 339.7 ps) | `make_signoff_be8d317` (patched) | be8d317 |
| Skew per domain | at most 80 ps | routed, SS: core 121.1 ps, fab 94.9 ps; with leaf pads at the tree stage (not routed): core 85.9, fab 52.5 | `make_signoff_be8d317` (patched); `cts_leaf_pads` | be8d317; 7074730 |
| Port registers about the domain mean | within 25 ps | routed, SS: core 48.0 ps, fab 44.9 ps | `make_signoff_be8d317` (patched) | be8d317 |
| Setup at sign-off, func SS | no negative slack | met in func and shift at SS and FF (worst func SS +259.3 ps) | `make_signoff_be8d317` (patched), signoff `slack` | be8d317 |
| Hold at sign-off, func SS and FF | no negative slack | func SS -17.6 ps (1 endpoint, scan_in[7]), func FF -8.9 ps (4); shift FF -7.2 ps, output hold -8.8 ps (44 csr_hrdata outputs) | `make_signoff_be8d317` (patched), signoff `slack` | be8d317 |
| Global route overflow | none | 37 gcells, left to the detailed router (249 before the ring-layer reserve in `route_first`) | `make_signoff_be8d317` | be8d317 |
| Detailed route | no violation | 0 after 7 passes, and 0 again after the ECO's route; signoff `routing` 5 of 5 on `route_first` | `make_signoff_be8d317`; `route_first` | be8d317; b7e467b |
| GDS | the database's, checked | 246,243 instances, 1,002,312 vias, 2,743 of 2,743 ports labelled; DRC 3 of 3, LVS 7 of 7 | `route_first` | b7e467b |
| Slew and capacitance | Liberty and SDC limits | no clock pin over; 42 data pins over 320 ps at SS (worst 337 ps), 46 at FF; scan_clk port unbuffered | `make_signoff_be8d317` (patched), signoff `electrical` | be8d317 |
| Idle power against full load | at most 20% | 5.2% (5.02 of 96.92 mW at TT, routed, extracted parasitics) | `route_first` (`make check-power`) | b7e467b |
| Sign-off in both modes at SS and FF | SIGNOFF PASS | not signed off; groups run apart on the routed database of an older tree, misses in `signoff/pending`; the whole run from a clean checkout stopped before the command | `route_first`; `make_signoff_be8d317` | b7e467b; be8d317 |
| Static IR drop | at most 3% per rail | 5.60% VDD, 5.45% VSS at the east receive register file | `make_signoff_be8d317` (patched), signoff `ir` | be8d317 |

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

builds everything from the checkout: synthesis, floorplan, grid, scan swap, placement, scan stitching, repair, clock tree (`cts`), post-tree repair, global and detailed route (`route`), the ECO on the routed database (`eco`: setup and hold repair with extracted parasitics, then a new detailed route), fill and the final database (`final`), the GDS (`gds`) and the hand-off views (`views`: GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, SDC per mode). It then runs `signoff run signoff/erquy_dpe.toml` whole and the project's own checks: the trunk report at SS, TT and FF (`make trunk-report`), idle power (`make check-power`), SLVT share and utilization (`make check-cells`), the four-state reset check in Icarus (`make check-x`) and the scan shift simulation through every chain (`make check-scan`). An own check that misses its target is open while `signoff/pending` lists its key.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Open items

- `make signoff` from a clean checkout (run `make_signoff_be8d317`) stopped at the final stage: the tree builder had left the clock pins of two reorder gates open (each at the same place as another gate on its net), and the final constraint check found their 9 registers unclocked. The tree stage now joins such pins to their nearest neighbour's leaf net and stops on any open clock pin (commit 4dbbd6c), and names the SRAM leaf buffers' nets apart from the buffers (commit 977f814), after Yosys refused a netlist that shared them; neither has run through make yet. The figures marked "patched" come from that run's database with both mended by hand and routed again; the layout, DRC, LVS, gatesim, clocks and function groups were not run on it.
- `rtl`: 80 macro inputs, 59 outputs and 6,021 register next states differ from the RTL over the check's random runs, and 496 RTL registers have no partner, while `equiv` passes on the same netlist. The earlier reading (mis-clocked register files on `route_first`) was wrong; the cause is not yet found.
- Static IR drop 5.60% against 3%, worst at the east receive register file in the south band; not yet studied.
- Hold: a few port and scan paths short by at most 17.6 ps at sign-off, which the ECO's own repair (5 ps margin on the flow's extraction) does not reach. Slew: 42 data pins at SS over 320 ps by at most 17 ps, and the scan_clk port reaches its root mux with no buffer.
- Clock trunk (own check `trunk`), core insertion: 434.4 ps routed at SS (339.7 ps at TT) against 350; fab 319.3 ps meets it. Five attempts are recorded (`cts_spines`, `cts_direct_gates`, `cts_span`, `cts_split`, and two tree-builder settings in `cts_leaf_pads`). What limits it: the branch means themselves lie at 350 to 375 ps routed, since the root mux, trunk buffer and hub gate take 73 ps, the branch driver and its 115 to 135 um wire to the tree's root another 80 to 120 ps, the tree builder's four or five levels about 130 ps, and the fine-grained gate 30 to 60 ps; the latest merge registers sit behind two of the tree builder's wire-repair buffers.
- Skew: routed core 121.1 ps (merge) and fab 94.9 ps; the leaf pads (commit 7074730, not yet routed) gave 85.9 and 52.5 ps at the tree stage. Port registers 48.0 ps (core) and 44.9 ps (fab) from their mean against 25.
- Hold repair after the tree inserts 16,287 hold buffers (+4.5% area) for 8,396 endpoints, about a third of them scan inputs; the leaf pads did not lower the count of misses before repair (6,630 against 6,106 in `cts_leaf_pads`).
- `record`: no runs/signoff.csv yet, since no whole run has passed.
- Two mutant survivors cannot be seen at the ports: `dpe_axi_rd` line 212 (SLVERR against DECERR, which the specification reports alike) and `dpe_rx_check` line 460 (a register that reloads the same value on every beat).
- Two branches stay uncovered: `dpe_cdc_fifo` line 104 (a defensive clamp that equal synchronizer depths make unreachable in simulation) and the else branch of `dpe_reorder` line 200 (reachable, but only with a one-cycle read stall lined up to a row, which the ports do not control).
- `tx_axis_tready` reaches the transmit segmenter's ready logic through three gates, and `csr_hsel` and `m_axi_wready` through two gates and an inverter; every other input has at most two levels before a flop, and every output comes from a flop or is a listed constant.
- The idle-power check (5.2% on `route_first`) takes its combinational share from the tool's propagation, not from simulation, and its activity comes from the RTL bench.
- The ECO stage's detailed route routes the whole block again (51 minutes), because the router, given global routes for every net, reroutes every net; a trial that gave it guides for two nets only, with the other wires kept, reached over a million violations and was stopped.
- The floorplan's own sizing gave 51.7% utilization after the tree and repairs on `route_first`; the next floorplan takes the RTL-freeze outline (core 326.8 x 163.4 um).
