# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

![Routed database of run make_signoff_855f394 (release 1.1): cells coloured by unit, the four reorder banks in the middle row, fragment SRAM at the east, register files in the south band, core_clk spines in red from the clock hub at the north centre to each branch group's tree root (named circles), fab_clk spines in violet from the south, pin groups on the edges](runs/make_signoff_855f394_layout.png)

## Targets

From run `make_signoff_855f394`, the sign-off run of release 1.1, unless another run is named; every run is recorded in `runs/`. Release 1.0 (run `make_signoff_026a4ba`) is the release before; its figures are in `runs/make_signoff_026a4ba.rst`, and `runs/make_signoff_855f394.rst` compares the two. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off in func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 groups; `signoff run --release` 29 groups (run `release_1.1`) | `signoff run` |
| Transmit and receive cycles per 4 KiB, sustained | at most 160 | 141 and 139 | signoff `bench` |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.7% branches | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff `mutants` |
| Outline | die 55,700 to 57,900 um2, 2:1 | 335.988 x 169.02 um (56,789 um2, 1.988:1) | signoff `goals` |
| Utilization of the core | 50% | 50.4% (14,467 um2 of cells, 13,406 um2 of macros) | signoff `size` |
| Setup, worst of both modes | no negative slack | func SS +32.5 ps, TT +138.5 ps, FF +187.9 ps | signoff `slack` |
| Hold, worst of both modes | no negative slack | shift FF +2.4 ps, func FF +3.6 ps, TT +13.3 ps, SS +19.1 ps | signoff `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | all pins within | signoff `electrical` |
| Clock-pin slew | at most 60 ps at TT | 0 of 17,925 register clock pins over (worst 45.6 ps) | signoff `clocks` |
| Slew on every clock-tree pin | 60 ps at TT and FF, 87.6 ps at SS | 93 of 21,548 pins over at TT in func, 94 in shift (worst 126.9 ps, a leaf-split buffer); release 1.0 had 293 (run `clock_slews_release_1.0`) | `make check-slews` |
| Routing, DRC, LVS | clean | 0 violations, 0 opens, 0 shorts, LVS passes, 0 DRC markers (also in the draw of `--seed 2`); 918,476 vias; no router V1 cut within 23 nm of a cell's own (flow/v1_cuts.py) | signoff `routing`, `drc`, `lvs` |
| Global-route overflow | none | 0 | flow/groute.tcl |
| Static IR drop | at most 3% per rail | 2.58% | signoff `ir` |
| Gate clock-pin arrivals | within 20 ps | 8.7 ps at SS over the 29 gates and copies on the hub net | `make trunk-report` |
| Insertion delay per domain | at most 350 ps | core 339.1 ps at SS, 273.9 TT, 242.9 FF; fab 268.3, 205.3, 172.5 ps | `make trunk-report` |
| Skew per domain | at most 80 ps | core 68.9 ps at SS, 58.7 TT, 58.2 FF; fab 40.8, 31.9, 27.2 ps | `make trunk-report` |
| Port registers about the domain mean | within 25 ps | core 20.3 ps at SS (12.2 TT, 12.9 FF), fab 18.3 ps; signoff's port-skew items pass | `make trunk-report` |
| Idle power against full load | at most 20% | 8.2% (9.145 of 111.422 mW of standard cells, routed, extracted) | `make check-power` |
| SLVT share of cells | at most 28% | 6.55% of cells, 11.75% of area (96,012 cells, 7,133 taps) | `make check-cells` |
| Scan chains | every flop on a chain, shift passes | 17,925 flops on 8 chains (2,542 to 2,543 core, 1,335 fab), reordered by clock leaf; shift simulation on the final netlist: 22,899 bits, 0 mismatches | `make check-scan` |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls in 420 samples | `make check-x` |
| Hold buffers | (efficiency) | 10,378 (8,414 at the tree stage, 1,964 in the ECO); release 1.0 had 11,942 | `make hold-classes` |

## Status

**Release 1.1 is the signed-off release: commit 855f394**, from run `make_signoff_855f394` (SIGNOFF PASS, 28 groups; `signoff run --release` 29); `runs/release_1.1.rst` records its release run and CI. Its clock structure cuts each region's sinks into groups by place, each behind a copy of the region's gate on the hub net, with every register one clock gate below a tree that is built from its group's centre and reached by a repeated spine (`doc/plan.rst`, Clocking). It meets the trunk at SS, TT and FF (core 339.1 ps and 68.9 ps of skew at SS against 350 and 80; port registers within 20.3 ps of their mean) and misses the bound on every clock-tree pin's slew (93 pins over 60 ps at TT). Release 1.0 (commit 026a4ba, run `make_signoff_026a4ba`) missed the trunk and had 293 such pins; 1.1 is better or equal on every figure of the comparison in `runs/make_signoff_855f394.rst` but two, both inside their bounds: the 29 gate clock pins spread 8.7 ps at SS (1.0: 0.9 ps over 5 gates; bound 20 ps), and the ECO adds 1,964 hold buffers (1,206) of 10,378 in all (11,942). RTL frozen at commit 8f33cb5; the outline is fixed at 335.988 x 169.02 um.

## Open items

- Clock-tree slews (own check `slews`, pending): release 1.1 has 93 pins over 60 ps at TT in func (94 in shift), worst 126.9 ps. Run `make_signoff_fd2acf9`, after the release, takes the flow of commit fd2acf9 through sign-off (SIGNOFF PASS, 28 groups; trunk met with core 333.2 ps and 52.6 ps of skew at SS) and leaves 10 pins over at TT in func (11 in shift; the same at FF, none over 87.6 ps at SS), worst 73.7 ps, all buffer inputs: its clock stages repeat each spine every 100 um instead of 150, cut the always-on branch's north group (3,305 registers across the north strip) in two, and move a tree buffer whose farthest load lies over 60 um away to the centre of its loads (run `cts_slew_groups`). Eight of the ten are level-4 inputs of the transmit group tx_west_s_e, whose tree the builder ends at depth 2 so that its BUFx12f root drives 16 buffers; a BUFx16f root for each group took the pins over 80 ps at SS on the tree stage's global routes from 9 to 3 and is the next change (run `cts_slew_groups`, third round). The others are the always-on south group's root input (72.9 ps), one receive spine repeater's input (62.4 ps) and, in shift, the fab root mux's scan_clk input (61.2 ps). A repeater on the scan clock's wire was tried and not taken: it made the fab's scan arrival 42 ps later at the tree stage and added about 1,500 hold buffers at the fab inputs. That run is worse than release 1.1 on setup at SS (+13.4 against +32.5 ps) and full-load power (135.53 against 135.18 mW), and has had no `signoff run --release`, views trial or integration notes, so it is not a release (runs/make_signoff_fd2acf9.rst). The flow now routes the clock nets that reach no register, gate or SRAM clock pin (the spines and the trees' upper levels) on M6 and M7 only and estimates them there, since the router had laid every spine on M4 and M5; puts a BUFx16f at the top of each group's tree; and gives the scan clock's wire to the fab root mux the spine rule (run `cts_layers`). On the tree stage of the whole run `make_signoff_b3f4a93`, read on its global routes at SS, no clock-net pin is over 80 ps (9 on run `make_signoff_fd2acf9`'s), 12 are over 70 ps (38), the highest are the hub gates' clock inputs at 73.1 ps (which run `make_signoff_fd2acf9` read at 55.0 ps at TT after route) and the fab root mux's scan input reads 39.2 ps (101.5 ps). On that run's final database (SIGNOFF PASS, 27 groups; the lock group was not applicable to its clone's folder), read with the own check's script on sign-off's extraction, 6 pins are over 60 ps at TT and 8 at FF (worst 63.3 and 65.9 ps), all level-4 buffer inputs of tx_west_s_e, whose root the ECO took to BUFx24; the spines, roots, hub gates and the fab root mux's scan input are within. Its views and own checks were not read; the row stays pending.
- Setup at SS: run `make_signoff_fd2acf9` had +13.4 ps against release 1.1's +32.5 ps, on the path from the read-bank register to reorder banks 0 and 1's write data. The flow now keeps the tree stage's and the ECO's hold buffers off stages that such a path shares with its fast siblings (a first repair pass bounded by setup slack), and the ECO gives an SRAM whose inputs have under 35 ps of setup, with room on its hold and read sides, a pad ahead of its clock gate (useful skew, in the plan's Clocking): on run `make_signoff_fd2acf9`'s routed database this took banks 0 and 1 from about 20 to about 41 ps (run `cts_layers`). The swap stage after the ECO's route now gives the cells of every path under 35 ps of setup their SLVT flavor, where it had looked only within 5 ps of a miss: on run `make_signoff_fd2acf9`'s ECO database, 77 cells kept on SLVT took its setup from 13.45 to 39.10 ps, with hold at 2.81 ps (run `cts_layers`). On run `make_signoff_b3f4a93`, before its ECO, the worst setup on the flow's extraction was +19.6 ps (u_cmd_table.rdreq_addr[19], from the always-on north group, clock at 298.9 ps, to the always-on west group, clock at 234.5 ps, both with the path's derates) and banks 0 and 1 had 43.9 and 44.9 ps; after its ECO route and swap stage, sign-off reads +31.5 ps at SS (a fab port path, as in release 1.1's +32.5 ps) and hold +6.0 ps at FF (runs/make_signoff_b3f4a93.rst).
- The latest core sinks belong to a group that one pad took about 24 ps past the others (on_south, 318.9 to 339.1 ps at SS); a finer pad would lower the insertion.
- Hold buffers at ports (3,893) sit mostly on inputs whose minimum delay is 0 ps from the domain's mean arrival; the functional class (2,752) was not traced path by path.
- The rtl check rests 177 of 58,030 compare points on random simulation, and compares with scan_en and scan_mode at 0.
- Two mutant survivors cannot be seen at the ports (`dpe_axi_rd` line 212, `dpe_rx_check` line 460), and two branches stay uncovered (`dpe_cdc_fifo` line 104, `dpe_reorder` line 200).
- `tx_axis_tready` reaches the segmenter's ready logic through three gates, `csr_hsel` and `m_axi_wready` through two gates and an inverter, against the plan's rule of registered ports.
- The idle-power check takes its combinational share from the tool's propagation and its activity from the RTL bench.
- Each ECO route is a new detailed route of the whole block (about 70 minutes); a route that kept the untouched nets' wires needed more memory than the machine has (run `eco_incremental`). The ECO's clock-leaf copies broke hold (run `eco_leaf_split`), so only leaves whose sinks are all far are moved.
- The V1 guard holds only during the ECO's detailed route, whose wires reach the GDS; the first detailed route, whose wires the ECO removes, runs without it. flow/v1_cuts.py takes each cell's V1 cuts from the library's LEF (pins and obstructions) and looks only at diagonal neighbours within 23 nm; it guards the flow and does not stand in for the rule deck.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/erquy_dpe.toml --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through scan stitching and repair, the floorplan check on the placed database, and `signoff run --early` on the repaired one.

    make signoff SIGNOFF_FLAGS=--record

builds everything from the checkout (synthesis to the routed database, the ECO, GDS and the hand-off views in `build/views`), runs `signoff run signoff/erquy_dpe.toml` whole and then the project's own checks: the trunk report at SS, TT and FF (`make trunk-report`), idle power (`make check-power`), SLVT share and utilization (`make check-cells`), the four-state reset check (`make check-x`), the scan shift simulation through every chain (`make check-scan`) and the slew of every clock-tree pin at SS, TT and FF in func and shift (`make check-slews`). An own check that misses its target is open while `signoff/pending` lists its key. `make views-trial`, `make ring-pin-table`, `make hold-classes`, `make picture` and `make clock-trace TRACE_PINS=...` read the final database for the integration trial, the ring pin table, the hold buffers by class, the layout picture and the clock path of named registers, and `make path-excerpt EXCERPT=...` takes the three worst paths of each mode and corner from the sign-off reports.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- `doc/plan.rst`: sizes and budgets, units, clocking and floorplan as built, RTL freeze
- `doc/interface.rst`: ports, formats, registers, receive rules and resets
- `doc/integration.rst`: outline, pins, clocks, resets, timing views and power for chip integration
- `doc/design_review.rst`: the review table with each finding's covering test or run
- `doc/models.rst`: the Murphi protocol models
- `runs/`: the run table (`runs/runs.csv`) and the records of the runs
