# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

![Routed database of run make_signoff_2b8a380 (release 1.2): cells coloured by unit, the four reorder banks in the middle row, fragment SRAM at the east, register files in the south band, core_clk spines in red from the clock hub at the north centre to each branch group's tree root (named circles), fab_clk spines in violet from the south, pin groups on the edges](runs/make_signoff_2b8a380_layout.png)

## Targets

From run `make_signoff_2b8a380`, the sign-off run of release 1.2, unless another run is named; every run is recorded in `runs/`. Release 1.1 (run `make_signoff_855f394`) is the release before; `runs/release_1.2.rst` compares the two figure by figure, with run `make_signoff_fd2acf9` between them. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off in func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 groups (lock applied); `signoff run --release` 29 groups (run `release_1.2`) | `signoff run` |
| Transmit and receive cycles per 4 KiB, sustained | at most 160 | 141 and 139 | signoff `bench` |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.7% branches | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff `mutants` |
| Outline | die 55,700 to 57,900 um2, 2:1 | 335.988 x 169.02 um (56,789 um2, 1.988:1) | signoff `goals` |
| Utilization of the core | 50% | 50.2% (14,359 um2 of cells, 13,406 um2 of macros) | signoff `size` |
| Setup, worst of both modes | no negative slack | func SS +39.2 ps, TT +144.7 ps, FF +191.5 ps | signoff `slack` |
| Hold, worst of both modes | no negative slack | func FF +2.5 ps, TT +9.2 ps, SS +15.5 ps; shift FF +7.7 ps | signoff `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | all pins within | signoff `electrical` |
| Clock-pin slew | at most 60 ps at TT | 0 of 17,925 register clock pins over (worst 46.5 ps) | signoff `clocks` |
| Slew on every clock-tree pin | 60 ps at TT and FF, 87.6 ps at SS | 0 of 21,411 pins over at SS, TT and FF in func and shift (worst 59.0 ps at TT, 58.9 at FF, 63.0 at SS); release 1.1 had 93 over at TT | `make check-slews` |
| Routing, DRC, LVS | clean | 0 violations, 0 opens, 0 shorts, LVS passes, 0 DRC markers; 925,356 vias; no router V1 cut within 23 nm of a cell's own (flow/v1_cuts.py) | signoff `routing`, `drc`, `lvs` |
| Global-route overflow | none | 0 | flow/groute.tcl |
| Static IR drop | at most 3% per rail | 2.58% | signoff `ir` |
| Gate clock-pin arrivals | within 20 ps | 8.2 ps at SS over the 30 gates and copies on the hub net | `make trunk-report` |
| Insertion delay per domain | at most 350 ps | core 314.6 ps at SS, 245.0 TT, 211.8 FF; fab 261.3, 202.6, 172.3 ps | `make trunk-report` |
| Skew per domain | at most 80 ps | core 45.1 ps at SS, 34.1 TT, 32.7 FF; fab 34.9, 29.8, 27.3 ps | `make trunk-report` |
| Port registers about the domain mean | within 25 ps | core 21.0 ps at SS (15.1 TT, 11.8 FF), fab 16.2 ps; signoff's port-skew items pass | `make trunk-report` |
| Idle power against full load | at most 20% | 9.1% (10.126 of 111.637 mW of standard cells, routed, extracted) | `make check-power` |
| SLVT share of cells | at most 28% | 6.52% of cells, 12.06% of area (93,800 cells, 7,133 taps) | `make check-cells` |
| Scan chains | every flop on a chain, shift passes | 17,925 flops on 8 chains (2,542 to 2,543 core, 1,335 fab), reordered by clock leaf; shift simulation on the final netlist: 22,899 bits, 0 mismatches | `make check-scan` |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls in 420 samples | `make check-x` |
| Hold buffers | (efficiency) | 8,303 (7,436 at the tree stage, 867 in the ECO); release 1.1 had 10,378 | `make hold-classes` |

## Status

**Release 1.2 is the signed-off release: commit 2b8a380**, from run `make_signoff_2b8a380` (SIGNOFF PASS, 28 groups with the lock compared; `signoff run --release` 29); `runs/release_1.2.rst` records its release run, CI and the comparison with release 1.1. Every target of the specification holds on the signed-off database, the slew on every clock-tree pin included (0 pins over at SS, TT and FF in both modes, where release 1.1 had 93 over at TT), with signoff/pending empty. The trunk is met at SS, TT and FF (core 314.6 ps and 45.1 ps of skew at SS against 350 and 80; port registers within 21.0 ps of their mean against 25; the 30 gate clock pins within 8.2 ps against 20), and setup at SS is +39.2 ps (1.1: +32.5). Against release 1.1 it is worse, inside the bounds, on hold in func (+2.5 against +3.6 ps at FF), the core's port registers (21.0 against 20.3 ps at SS), idle power (9.1% against 8.2% of full load), full-load power (+0.3%), vias and wire length (+0.7 and +0.8%). Releases 1.1 (commit 855f394) and 1.0 (commit 026a4ba) stay buildable from their commits. RTL frozen at commit 8f33cb5; the outline is fixed at 335.988 x 169.02 um.

Release 1.3 is functional ECO 1 on release 1.2's routed database and is not signed off yet. The interface specification gives the change: ICRC_ERRORS (0x10) counts only result-3 packets whose `tkeep` is good, and the new TKEEP_ERRORS (0x30) counts those with a bad `tkeep`; releases up to 1.2 count both causes in ICRC_ERRORS. RTL and bench stay frozen; the change is one patch, `eco/tkeep_errors.patch`, that make applies to a copy under `build/eco1/src`, and `signoff/erquy_dpe_eco1.toml` is its configuration, with a [frozen] table on release 1.2's final database. On the patched copy the function checks pass (design, bench, 100% lines and 99.71% branches, mutants 30 of 30 and 18 of 20 in control; CI runs them). `runs/eco1_trials.rst` records the layout trials: the patch copies 393 gates and 36 registers and sweeps 211 gates; after its route and repair the best trial stood at -72.4 ps of setup, and signoff's equivalence check leaves 54 CRC-term registers undecided.

## Open items

- Release 1.3 (ECO 1) is not signed off. Setup after the ECO's repair was -78.2 ps in run `eco1_trial_median` (61 resizes of start cells set back) and -91.2 ps in run `eco1_trial_relaxed` (relaxed placement, 16 resizes kept in place), on the read path from the fab-side request word through release 1.2's four-level decode tree into the new response mux and on the new counter's carry chain; hold reads +2.62 ps after that repair. Signoff's equiv leaves 54 registers undecided (u_tx_segment.stage2_data_term_q, u_tx_protect.stage2_data_term_q and 6 bits of u_rx_check.ctx_icrc_term_q): their RTL is unchanged, but the synthesis of the patched RTL mapped their CRC XOR trees differently from release 1.2's, which the ECO keeps; copying the cones of those 54 too would take the ECO from 393 to 3,606 copied gates (5,454 with the other 26 bits of those registers). The ECO's GDS, views, own checks and the release run from a clean checkout are not done.
- `make signoff` runs the ECO's configuration and own checks after the base's, one after the other; running the base's sign-off beside the ECO's stages is not done, since the ECO's detailed routes peak at up to 43.1 GB of the machine's 47.
- The patched bench fixes a bench fault of release 1.2's (FAULT_PAYLOAD flipped its byte before the ICRC was computed, so that copy carried a matching ICRC); the released bench in `tb/` keeps it, where both copies that use it are duplicates with unchanged results. Three hand mutants of the new lines survive the patched bench: an event dropped in the cycle of a clear (the pins cannot show which cycle is the clear's), the stop at 0xFFFFFFFF (2^32 events), and `ev_tkeep` without its receive-enable term (likely equivalent, not proved).

- Clock-tree slews hold with little room on release 1.2: at TT the inputs of two leaf-split buffers of the fab tree read 58.9 and 59.0 ps (clock_leaf_split_78 and _79/A, below clkbuf_4_9__f_clk_fab, which the ECO took to BUFx24) and the hub gates' clock pins 56.5 ps against 60. The hub net joins 30 gate clock pins (70 fF) behind one BUFx24, and its routes on M2 to M5 put up to 530 ohm between the driver and the farthest gates; before the ECO's upsizing they read up to 66.6 ps at TT. Moving the hub driver to the centre of its gates took 4.5 ps off at the tree stage (run `cts_fanout_split`) and is not in the flow.
- Idle power rose from 8.2% of full load (release 1.1) to 9.1% (10.126 against 9.145 mW idle) with about as many clock-tree cells; the cause was not traced.
- Hold in func at FF is +2.5 ps (release 1.1 +3.6), at the ring input ring_in_data[410], whose minimum input delay is 0 ps at the fab mean.
- The ECO stage reads its SDC before its extraction, so its port budgets take a reference register chosen on unextracted arrivals: on run `make_signoff_b3f4a93`'s route that read hold at -6.05 ps with 8 endpoints below 0, against -10.10 ps and 16 with the SDC read after. The swap stage now reads it after (run `swap_sdc_order`); the ECO does not yet.
- The latest core sinks are the always-on groups' (314.6 ps at SS); a finer pad would lower the insertion.
- Hold buffers at ports (3,269) sit mostly on inputs whose minimum delay is 0 ps from the domain's mean arrival; the functional class (1,817) was not traced path by path.
- The rtl check rests 177 of 58,030 compare points on random simulation, and compares with scan_en and scan_mode at 0.
- Two mutant survivors cannot be seen at the ports (`dpe_axi_rd` line 212, `dpe_rx_check` line 460), and two branches stay uncovered (`dpe_cdc_fifo` line 104, `dpe_reorder` line 200).
- Port inputs follow the rule for port stages (implementation plan, Port stages) except at four ports, as `make port-depth` counts them on the database of run `make_signoff_2b8a380` (runs/port_depth_make_signoff_2b8a380.txt). `csr_hwdata[1:0]` and `m_axi_bresp` pass the load-enable muxes of two-bit registers (two gates and one), which synthesis does not clock-gate below four registers. `tx_axis_tready` reaches `u_port_tx.txs_ready` through three gates, one more than `cpl_ready` in a stage of the same form. `csr_hsel`, with `csr_hready` and `csr_htrans[1]`, opens the address registers through one gate but reaches `csr_hreadyout` through three.
- The idle-power check takes its combinational share from the tool's propagation and its activity from the RTL bench.
- Each ECO route is a new detailed route of the whole block (about 70 minutes); a route that kept the untouched nets' wires needed more memory than the machine has (run `eco_incremental`). The ECO's clock-leaf copies broke hold (run `eco_leaf_split`), so only leaves whose sinks are all far are moved.
- The V1 guard holds only during the ECO's detailed route, whose wires reach the GDS; the first detailed route, whose wires the ECO removes, runs without it. flow/v1_cuts.py takes each cell's V1 cuts from the library's LEF (pins and obstructions) and looks only at diagonal neighbours within 23 nm; it guards the flow and does not stand in for the rule deck.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/erquy_dpe.toml --only lock,design,bench,mutants,coverage`, the same for ECO 1's configuration on its patched copy (`make eco1-function`), the four-state reset check, the flow through scan stitching and repair, the floorplan check on the placed database, and `signoff run --early` on the repaired one. CI leaves out the ECO's synthesis, its stages on the routed database, its layout checks and its sign-off run, which take hours as the base's do.

    make signoff SIGNOFF_FLAGS=--record

builds everything from the checkout (synthesis to the routed database, the ECO, GDS and the hand-off views in `build/views`), runs `signoff run signoff/erquy_dpe.toml` whole and then the project's own checks: the trunk report at SS, TT and FF (`make trunk-report`), idle power (`make check-power`), SLVT share and utilization (`make check-cells`), the four-state reset check (`make check-x`), the scan shift simulation through every chain (`make check-scan`) and the slew of every clock-tree pin at SS, TT and FF in func and shift (`make check-slews`); then ECO 1 on the final database (`make eco1`: the patched copy's synthesis, flow/eco_cones.py's patch, the patch placed, routed, repaired and routed again, in `build/eco1`), its GDS and views (`make eco1-views`), `signoff run signoff/erquy_dpe_eco1.toml` (`make eco1-signoff-command`) and the same own checks on it (`make eco1-own-checks`). `make eco1-frozen` writes the ECO configuration's [frozen] table again from the ECO's list of changes, and `make port-depth` lists the gates from each input port to its first register. An own check that misses its target is open while `signoff/pending` lists its key. `make views-trial`, `make ring-pin-table`, `make hold-classes`, `make picture` and `make clock-trace TRACE_PINS=...` read the final database for the integration trial, the ring pin table, the hold buffers by class, the layout picture and the clock path of named registers, and `make path-excerpt EXCERPT=...` takes the three worst paths of each mode and corner from the sign-off reports.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- `doc/plan.rst`: sizes and budgets, units, clocking and floorplan as built, RTL freeze
- `doc/interface.rst`: ports, formats, registers, receive rules and resets
- `doc/integration.rst`: outline, pins, clocks, resets, timing views and power for chip integration
- `doc/design_review.rst`: the review table with each finding's covering test or run
- `doc/models.rst`: the Murphi protocol models
- `runs/`: the run table (`runs/runs.csv`) and the records of the runs
