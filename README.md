# Erquy-DPE

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. On transmit it reads 512-byte blocks from memory, adds the T10 protection field (CRC-16 guard, application tag, reference tag) and sends 1 KiB packets with a CRC-32 ICRC. On receive it checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards, checks guard and tags, strips the protection field and writes the data to memory. It is one flat ASAP7 block, `erquy_dpe`, with core_clk at 1.0 GHz, fab_clk at 1.1 GHz, 13 SRAM macros and a regionally gated clock trunk.

![Routed database of run make_signoff_026a4ba: cells coloured by unit, the four reorder banks in the middle row, fragment SRAM at the east, register files in the south band, core_clk spines in red from the clock hub at the north centre, fab_clk spines in violet from the south, pin groups on the edges](runs/make_signoff_026a4ba_layout.png)

## Targets

From run `make_signoff_026a4ba` unless another run is named; every run is recorded in `runs/`. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off in func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 groups; with `--release`, 29 (run `release_1.0`) | `signoff run` |
| Transmit and receive cycles per 4 KiB, sustained | at most 160 | 141 and 139 | signoff `bench` |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.7% branches | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff `mutants` |
| Outline | die 55,700 to 57,900 um2, 2:1 | 335.988 x 169.02 um (56,789 um2, 1.988:1) | signoff `goals` |
| Utilization of the core | 50% | 50.5% (14,518 um2 of cells, 13,406 um2 of macros) | signoff `size` |
| Setup, worst of both modes | no negative slack | func SS +16.5 ps, TT +142.6 ps, FF +190.2 ps | signoff `slack` |
| Hold, worst of both modes | no negative slack | func and shift FF +2.2 ps, SS +8.4 ps, TT +6.6 ps | signoff `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | all pins within | signoff `electrical` |
| Clock-pin slew | at most 60 ps at TT | 0 of 17,925 register clock pins over (worst 44.8 ps) | signoff `clocks` |
| Routing, DRC, LVS | clean | 0 violations, 0 opens, 0 shorts, 0 DRC markers, 931,069 vias | signoff `routing`, `drc`, `lvs` |
| Global-route overflow | none | 1 gcell (M6), cleared by the detailed router | flow/groute.tcl |
| Static IR drop | at most 3% per rail | 2.58% | signoff `ir` |
| Gate clock-pin arrivals | within 20 ps | 0.9 ps at SS | `make trunk-report` |
| Insertion delay per domain | at most 350 ps | core 398.7 ps at SS, 328.6 TT, 292.7 FF; fab 287.2, 229.8, 199.5 ps | `make trunk-report` |
| Skew per domain | at most 80 ps | core 109.0 ps at SS, 99.0 TT, 93.5 FF; fab 74.4, 67.8, 65.2 ps | `make trunk-report` |
| Port registers about the domain mean | within 25 ps | core 28.6 ps at SS (32.1 TT, 35.6 FF), fab 23.3 ps; signoff's port-skew items pass | `make trunk-report` |
| Idle power against full load | at most 20% | 9.0% (10.09 of 112.57 mW of standard cells, routed, extracted) | `make check-power` |
| SLVT share of cells | at most 28% | 6.96% of cells, 11.24% of area (97,971 cells, 7,133 taps) | `make check-cells` |
| Scan chains | every flop on a chain, shift passes | 17,925 flops on 8 chains (2,542 to 2,543 core, 1,335 fab), reordered by clock leaf; shift simulation on the final netlist: 22,899 bits, 0 mismatches | `make check-scan` |
| No control output unknown after reset | Icarus four-state run | pass, 0 unknown controls in 420 samples | `make check-x` |
| Hold buffers | (efficiency) | 11,942 (10,736 at the tree stage, 1,206 in the ECO), 2.2% of standard-cell area | `make hold-classes` |

## Status

**Signed off: SIGNOFF PASS.** Run `make_signoff_026a4ba` gave SIGNOFF PASS with 28 groups in func and shift at SS, TT and FF. It ran from a clean checkout: synthesis to the detailed route at commit e576015, the ECO and the stages after it at 9f3a32b, and the views, the whole `signoff run` and the own checks at 026a4ba. Between these commits no flow input changed but flow/eco.tcl, which the ECO read in its final form (`runs/make_signoff_026a4ba.rst`). `signoff run --release` at the same commit also gave SIGNOFF PASS, with 29 groups. The own trunk check stays open: the clock trunk misses its core insertion, skew and port-register bounds. RTL frozen at commit 8f33cb5; the outline is fixed at 335.988 x 169.02 um.

**Release 1.0 is commit 026a4ba**, from run `make_signoff_026a4ba`; `runs/release_1.0.rst` records its release run and CI.

## Open items

- Clock trunk (own check `trunk`, pending): core insertion 398.7 ps at SS against 350 (met at TT and FF), core skew 109.0 ps at SS against 80, core port registers 28.6 ps from their mean against 25; the fab domain meets every bound. Best of twelve attempts; after the release, an ECO trial that pads early leaves on the routed extraction took core skew to 85.4 ps at SS (77.1 TT, 79.1 FF) and the core port registers to 24.3 ps at SS, with insertion unchanged (run `eco_leaf_pads`, not signed off). The limits: about 94 ps to the branch drivers, up to 113 um of wire to each register-tree root, and four tree levels that zig-zag across the die (the latest sink, an always-on synchronizer, is traced in `runs/clock_trace_make_signoff_234d5bd.txt`), and at the early end the ECO's sizing of far leaves after the tree stage has padded them (run `cts_far_leaves`); see `doc/plan.rst`, Clocking.
- The gate trees' leaf buffers drive the 5.9 fF clock inputs of ICGx6p67DC and ICGx8DC gates, whose clock pins read up to 130 ps at TT in run `make_signoff_234d5bd`; sign-off counts register and SRAM clock pins only.
- Hold buffers at ports (4,914) sit mostly on inputs whose minimum delay is 0 ps from the domain's mean arrival, so a port register clocked after the mean needs the difference as data delay; the functional class (2,835) was not traced path by path.
- The Liberty models of release 1.0 read the ports up to 44.7 ps (setup), 75.5 ps (hold) and 334 ps (reset pins) better than the netlist with its SPEF, and `make views-trial` now fails on them (run `views_trial_026a4ba_check`). `make views` now writes models that stay within 5 ps of the netlist or on its pessimistic side at every data port and reset pin, 2.2 ps at worst, for input edges up to 60, 40 and 30 ps at SS, TT and FF (run `views_trial_model_fix`, on the same database). No release carries them yet. The integration notes, Timing views, give the causes and the guard band.
- The rtl check rests 179 of 57,997 compare points on random simulation, and compares with scan_en and scan_mode at 0.
- Two mutant survivors cannot be seen at the ports (`dpe_axi_rd` line 212, `dpe_rx_check` line 460), and two branches stay uncovered (`dpe_cdc_fifo` line 104, `dpe_reorder` line 200).
- `tx_axis_tready` reaches the segmenter's ready logic through three gates, `csr_hsel` and `m_axi_wready` through two gates and an inverter, against the plan's rule of registered ports.
- The idle-power check takes its combinational share from the tool's propagation and its activity from the RTL bench.
- Each ECO route is a new detailed route of the whole block (about 50 minutes); a route that kept the untouched nets' wires needed more memory than the machine has (run `eco_incremental`). The ECO's clock-leaf copies broke hold (run `eco_leaf_split`), so only leaves whose sinks are all far are moved.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/erquy_dpe.toml --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through scan stitching and repair, the floorplan check on the placed database, and `signoff run --early` on the repaired one.

    make signoff SIGNOFF_FLAGS=--record

builds everything from the checkout (synthesis to the routed database, the ECO, GDS and the hand-off views in `build/views`), runs `signoff run signoff/erquy_dpe.toml` whole and then the project's own checks: the trunk report at SS, TT and FF (`make trunk-report`), idle power (`make check-power`), SLVT share and utilization (`make check-cells`), the four-state reset check (`make check-x`), the scan shift simulation through every chain (`make check-scan`) and the slew of every clock-tree pin at SS, TT and FF in func and shift (`make check-slews`). An own check that misses its target is open while `signoff/pending` lists its key. `make views-trial`, `make ring-pin-table`, `make hold-classes`, `make picture` and `make clock-trace TRACE_PINS=...` read the final database for the integration trial, the ring pin table, the hold buffers by class, the layout picture and the clock path of named registers.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- `doc/plan.rst`: sizes and budgets, units, clocking and floorplan as built, RTL freeze
- `doc/interface.rst`: ports, formats, registers, receive rules and resets
- `doc/integration.rst`: outline, pins, clocks, resets, timing views and power for chip integration
- `doc/design_review.rst`: the review table with each finding's covering test or run
- `doc/models.rst`: the Murphi protocol models
- `runs/`: the run table (`runs/runs.csv`) and the records of the runs
