# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

![Routed database of run make_signoff_b353bfe: cells coloured by unit, the four reorder banks in the middle row, fragment SRAM at the east, register files in the south band, core_clk spines in red from the clock hub at the north centre to each branch group's tree root (named circles), fab_clk spines in violet from the south, pin groups on the edges](runs/make_signoff_b353bfe_layout.png)

## Targets

From run `make_signoff_b353bfe`, the whole flow at the current clock structure, unless another run is named; every run is recorded in `runs/`. Release 1.0 (run `make_signoff_026a4ba`) is the signed-off release; its figures are in `runs/make_signoff_026a4ba.rst`. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off in func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: 27 groups pass, `drc` has 2 markers of V1.S.2 (listed in `signoff/pending`); release 1.0 gave SIGNOFF PASS, and 29 groups with `--release` (run `release_1.0`) | `signoff run` |
| Transmit and receive cycles per 4 KiB, sustained | at most 160 | 141 and 139 | signoff `bench` |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.7% branches | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff `mutants` |
| Outline | die 55,700 to 57,900 um2, 2:1 | 335.988 x 169.02 um (56,789 um2, 1.988:1) | signoff `goals` |
| Utilization of the core | 50% | 50.4% (14,467 um2 of cells, 13,406 um2 of macros) | signoff `size` |
| Setup, worst of both modes | no negative slack | func SS +32.3 ps, TT +138.4 ps, FF +188.4 ps | signoff `slack` |
| Hold, worst of both modes | no negative slack | shift FF +2.8 ps, func FF +5.0 ps, TT +13.6 ps, SS +19.0 ps | signoff `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | all pins within | signoff `electrical` |
| Clock-pin slew | at most 60 ps at TT | 0 of 17,925 register clock pins over (worst 45.8 ps) | signoff `clocks` |
| Slew on every clock-tree pin | 60 ps at TT and FF, 87.6 ps at SS | 93 of 21,548 pins over at TT in func, 94 in shift (worst 126.9 ps, a leaf-split buffer); release 1.0 had 293 (run `clock_slews_release_1.0`) | `make check-slews` |
| Routing, DRC, LVS | clean | 0 violations, 0 opens, 0 shorts, LVS passes; 2 DRC markers (V1.S.2), 918,310 vias | signoff `routing`, `drc`, `lvs` |
| Global-route overflow | none | 0 | flow/groute.tcl |
| Static IR drop | at most 3% per rail | 2.58% | signoff `ir` |
| Gate clock-pin arrivals | within 20 ps | 8.7 ps at SS over the 29 gates and copies on the hub net | `make trunk-report` |
| Insertion delay per domain | at most 350 ps | core 339.1 ps at SS, 274.1 TT, 243.0 FF; fab 268.6, 205.8, 173.0 ps | `make trunk-report` |
| Skew per domain | at most 80 ps | core 68.9 ps at SS, 58.9 TT, 58.3 FF; fab 41.2, 32.4, 27.7 ps | `make trunk-report` |
| Port registers about the domain mean | within 25 ps | core 20.1 ps at SS (12.0 TT, 12.9 FF), fab 18.2 ps; signoff's port-skew items pass | `make trunk-report` |
| Idle power against full load | at most 20% | 8.2% (9.14 of 111.40 mW of standard cells, routed, extracted) | `make check-power` |
| SLVT share of cells | at most 28% | 6.55% of cells, 11.75% of area (96,012 cells, 7,133 taps) | `make check-cells` |
| Scan chains | every flop on a chain, shift passes | 17,925 flops on 8 chains (2,542 to 2,543 core, 1,335 fab), reordered by clock leaf; shift simulation on the final netlist: 22,899 bits, 0 mismatches | `make check-scan` |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls in 420 samples | `make check-x` |
| Hold buffers | (efficiency) | 10,378 (8,414 at the tree stage, 1,964 in the ECO); release 1.0 had 11,942 | `make hold-classes` |

## Status

**Release 1.0 is the signed-off release: commit 026a4ba**, from run `make_signoff_026a4ba` (SIGNOFF PASS, 28 groups; `signoff run --release` 29); `runs/release_1.0.rst` records its release run and CI. It misses the trunk's core insertion, skew and port-register bounds.

**The current flow is not signed off.** Its clock structure cuts each region's sinks into groups by place, each behind a copy of the region's gate on the hub net, with every register one clock gate below a tree that is built from its group's centre and reached by a repeated spine (`doc/plan.rst`, Clocking; runs `cts_groups` and `make_signoff_b353bfe`). Run `make_signoff_b353bfe`, from a clean checkout of commit b353bfe with the own checks at c9e2c65, meets the trunk at SS, TT and FF (core 339.1 ps and 68.9 ps of skew at SS against 350 and 80) and passes every sign-off group but `drc`, where the deck found 2 markers of V1.S.2 in its default draw of windows. The own check `slews` is open. RTL frozen at commit 8f33cb5; the outline is fixed at 335.988 x 169.02 um.

## Open items

- DRC (`signoff/pending`, `erquy_dpe:drc:rule/V1.S.2`): 2 markers of V1 corner-to-corner spacing with M2 end caps in run `make_signoff_b353bfe`'s default draw, 4 in the draw of `--seed 2`; the detailed router reports none. The next step is a scripted ECO that reroutes the nets at the markers on the routed database.
- Clock-tree slews (own check `slews`, pending): 93 pins over 60 ps at TT in func (94 in shift), worst 126.9 ps; sibling leaf-split buffers fed over long wires, gate copies under them, and the scan clock's wire to the fab root mux (107.9 ps, shift). The ECO upsizes a driver one step, which a long wire's resistance defeats. Release 1.0 had 293 over.
- Release 1.1 waits for both items above. The Liberty models that `make views` now writes are in no release yet; on the views of run `make_signoff_b353bfe` the views trial passes, with the model at most 1.2 ps optimistic at any data port and pessimistic at the reset pins (run `make_signoff_b353bfe`, views trial; on release 1.0's database, run `views_trial_model_fix`).
- The latest core sinks belong to a group that one pad took about 24 ps past the others (on_south, 318.9 to 339.1 ps at SS); a finer pad would lower the insertion.
- Hold buffers at ports (3,893) sit mostly on inputs whose minimum delay is 0 ps from the domain's mean arrival; the functional class (2,752) was not traced path by path.
- The rtl check rests 177 of 58,030 compare points on random simulation, and compares with scan_en and scan_mode at 0.
- Two mutant survivors cannot be seen at the ports (`dpe_axi_rd` line 212, `dpe_rx_check` line 460), and two branches stay uncovered (`dpe_cdc_fifo` line 104, `dpe_reorder` line 200).
- `tx_axis_tready` reaches the segmenter's ready logic through three gates, `csr_hsel` and `m_axi_wready` through two gates and an inverter, against the plan's rule of registered ports.
- The idle-power check takes its combinational share from the tool's propagation and its activity from the RTL bench.
- Each ECO route is a new detailed route of the whole block (about 50 minutes); a route that kept the untouched nets' wires needed more memory than the machine has (run `eco_incremental`). The ECO's clock-leaf copies broke hold (run `eco_leaf_split`), so only leaves whose sinks are all far are moved.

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
