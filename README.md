# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

**Status: not signed off. RTL frozen at commit 8f33cb5.** The frozen RTL is placed, scan-stitched, clock-tree built, repaired and globally routed at full size (run `route_first`); its detailed route, GDS and the sign-off groups on it are this session's last runs, recorded in `runs/route_first.rst`. The clock trunk misses its insertion and skew limits in the core domain, and hold is not closed; see Open items.

![Global-route database of run route_first: reorder banks in the middle row with their pin channels (yellow, soft blockages), fragment SRAM at the east, register files in the south band, ring stage columns in the south band](runs/route_first_placed.png)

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
| SLVT share of cells | at most 28% | 2.6% | `route_first` (`make check-cells`) | b7e467b |
| Scan chains | every flop on a chain, none ending on a synchronizer | 17,949 flops on 8 chains (2,546 to 2,547 core, 1,335 fab); shift simulation 0 mismatches on the stitched netlist | stitch stage, `make check-scan` on the stitched netlist | 64d821a |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls | `make check-x` | 64d821a |
| Gate clock-pin arrivals | within 20 ps | 0.5 ps at SS | `cts_direct_gates`, `cts_span` | b7e467b |
| Insertion delay per domain | at most 350 ps | core 554 ps, fab 438 ps at SS (routed tree); core 536, fab 312 with the next tree | `cts_direct_gates`; `cts_span` | 3671c73; b7e467b |
| Skew per domain | at most 80 ps | core 222 ps, fab 216 ps (routed tree); core 217, fab 71 with the next tree | `cts_direct_gates`; `cts_span` | 3671c73; b7e467b |
| Port registers about the domain mean | within 25 ps | core 84 ps, fab 57 ps (`cts_span`) | `cts_span` | b7e467b |
| Setup after global route | no negative slack | +0.8 ps (SS, both modes, flow estimate) | `route_first` | b7e467b |
| Hold after global route | no negative slack | -105.3 ps (FF, scan inputs), flow estimate | `route_first` | b7e467b |
| Global route overflow | none | 12 to 33 gcells beside the ring pins (249 before the ring-layer reserve) | `route_first` | b7e467b |
| Idle power against full load | at most 20% | 5.7% (5.3 of 93.2 mW), on a tree database with placement parasitics | `make check-power` on cts_built | de663ed |
| Sign-off in both modes at SS and FF | SIGNOFF PASS | not yet run on a routed database | | |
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

- Clock trunk (own check `trunk`, signoff/pending): the core domain misses insertion (536 ps against 350) and skew (217 ps against 80) even with the tree of run `cts_span`; fab meets both there (312 ps, 71 ps). Three attempts are recorded (`cts_spines`, `cts_direct_gates`, `cts_span`). What limits it: about 150 ps go to the hub and the wire from each branch driver to its root before the tree builder's own four levels, and a few gate copies end behind the wire-repair buffers of the longest branches. Port registers lie 57 to 84 ps from their domain's mean.
- Hold: the routed database keeps the hold misses that the post-tree repair left (worst -105 ps at FF after global route, mostly scan links between flops on different gate copies). Hold repair with global-route parasitics was too slow to run in the stage; the ECO on the routed database is not written yet. Ordering each chain by clock gate as well as by place would shorten most of those links' skew.
- The routed database of this session uses the tree of `cts_direct_gates` (commit 3671c73); the better tree of `cts_span` and the spine rule on M6 and M7 only are committed but not yet routed.
- `make signoff` has not yet run from a clean checkout, and `signoff run` has not yet run whole on a routed database, so `signoff/pending` lists only what is known to be missed.
- Two mutant survivors cannot be seen at the ports: `dpe_axi_rd` line 212 (SLVERR against DECERR, which the specification reports alike) and `dpe_rx_check` line 460 (a register that reloads the same value on every beat).
- Two branches stay uncovered: `dpe_cdc_fifo` line 104 (a defensive clamp that equal synchronizer depths make unreachable in simulation) and the else branch of `dpe_reorder` line 200 (reachable, but only with a one-cycle read stall lined up to a row, which the ports do not control).
- `tx_axis_tready` reaches the transmit segmenter's ready logic through three gates, and `csr_hsel` and `m_axi_wready` through two gates and an inverter; every other input has at most two levels before a flop, and every output comes from a flop or is a listed constant.
- The idle-power check has run only on a placed database with estimated wires; its combinational share comes from the tool's propagation, not from simulation.
