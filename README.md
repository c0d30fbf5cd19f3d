# lokrum-dlc

lokrum_dlc is the baseband-side DigRF v4 link controller of a private-LTE
terminal baseband. It packs IQ samples from the DSP's 64-bit AXI4-Stream into
DigRF data frames on one 32-bit RMMI TX lane, interleaved with register-write
and read-request control frames and timed trigger words, and unpacks the
frames of two RMMI RX lanes onto a 128-bit AXI4-Stream. Registers sit on
AHB-Lite. Five dual-clock FIFOs on six SRAM macros carry every crossing. The
block is one flat layout on sky130hd, timed at a 75 MHz core clock at ss,
1.60 V, 100 C in the modes g2, g1 and shift.

![Routed layout](runs/routed_layout.png)

The routed layout of release 1.2 (commit 2fd4bf3), signal wires on met1 to met4.

## Status

Release 1.2 is commit 2fd4bf3. `make signoff SIGNOFF_ARGS=--release` ran
once from a clean checkout of it with an empty build folder and gave
SIGNOFF PASS with 30 groups passed (row `release-1.2` of `runs/runs.csv`, record
`runs/release_1.2.rst`, notes in *lokrum_dlc release notes*). Every figure
below is from that run unless its row or column names another. Release 1.1
(cd01580) stays buildable from its own commit.

Release 1.2 mends the read hold after hresetn and the trigger queue's
pointers at a reset of the other side, with a test of each in the
testbench. Its die, core and pins are release 1.1's, fixed in
`flow/outline.tcl`, and CI checks them, the scan chains and the flow's
routing layers. Its layout was built anew from synthesis with the
designed clock trees of the specification's section Clock trees.

Release 1.2 misses the specification's clock-tree limits on clk_core and
clk_link, which sign-off does not judge. Main after it mends clk_link's
tree and is not yet released:

- fb527a0: the clock trees' trunk levels merge groups while their union
  fits, so that clk_link keeps one trunk level, and the tap balance runs
  in rounds on legalized cells.
- 33a638f: the link mux's output NAND takes the functional leg on A, which
  centres the duty-cycle error of the rate switch over the corners.
- 06fc6d8: cells within a padded neighbour's padding stay free in the ECO's
  legalization, which had stopped on a repair diode beside a conb_1.

The layout of 06fc6d8 (row `pass10-record`, record
`runs/closure_pass10.rst`) meets the clock-tree limits on clk_link, hclk
and clk_rx and clk_core's skew, and misses clk_core's insertion; that miss
stands in `signoff/pending` as a project row, so `make signoff` exits
non-zero on the clock report. Its stages up to detailed routing come from a
release run of 33a638f that stopped in the ECO, so it is not a release; the
release run of main from a clean checkout is still to be made.

| Clock at ss, g2 | Limits | Release 1.1 | Release 1.2 | Main, 06fc6d8 (not released) |
|---|---|---|---|---|
| clk_core | 3.5 ns, skew 0.6 ns | 5.26, 1.07 ns | 3.99, 0.83 ns (missed) | 3.91 (missed), 0.55 ns |
| hclk | 3.5 ns, skew 0.6 ns | 3.57, 0.39 ns | 2.76, 0.33 ns | 2.85, 0.32 ns |
| clk_link | 4.0 ns, skew 0.6 ns | 3.36, 0.46 ns | 4.12, 0.79 ns (missed) | 3.66, 0.48 ns |
| clk_rx | 4.0 ns, skew 0.6 ns | 3.89, 0.75 ns | 3.61, 0.49 ns | 3.65, 0.49 ns |

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup slack at ss | 0 | +0.233 ns (g2, g1) | sign-off slack |
| Hold slack, every mode and corner | 0 | +0.031 ns (g2 and g1, ff) | sign-off slack |
| Sign-off, one layout (exit criterion 1) | SIGNOFF PASS | SIGNOFF PASS, 30 groups | `signoff run` |
| Shortest clk_link phase, G1 to G2 to G1 (2) | at least 8.0 ns | 8.000 ns at ss, 8.004 at tt, 8.007 at ff | `make rate-switch` |
| Trigger latency, payload in flight (3) | at most 5 cycles | 3, met on the final netlist | `test=workload`, bench, gatesim |
| Hand-off views (4) | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back | `make views-readback` |
| TX payload samples per 1000 payload words | at least 1333 | 1333 | `test=workload` |
| TX non-idle words per 1000 cycles | 1000 | 1000 | `test=workload` |
| RX samples of both lanes per 1000 payload words of one lane, over whole frames | at least 2666 | 2666 | `test=workload`, `test=rx_saturate`, `make test-rx-throughput` |
| Insertion, clk_core and hclk | at most 3.5 ns | 3.991 ns (missed) and 2.763 ns | `make clock-report` |
| Insertion, clk_link and clk_rx | at most 4.0 ns | 4.117 ns (missed) and 3.613 ns | `make clock-report` |
| Skew in each domain | at most 0.6 ns | clk_core 0.825, clk_link 0.790 ns (missed), hclk 0.330, clk_rx 0.485 ns | `make clock-report` |
| Static IR drop per rail | at most 3% | met | sign-off ir |
| Signal layers | met1 to met4 | met | sign-off routing, grid |
| North pin order | PHY's and DSP's | in order | CI floorplan check |
| Outline 2:1, 46% at start | 2:1, 46% | 46.00%, 51.5% routed | `make outline-report` |
| Die | at most 4,362,822 um2 | 2,953.92 x 1,476.96 um | sign-off size |
| Synthesized cells | about 36,000 | 42,238 | sign-off size |
| SRAM macros | six | six | sign-off macros |
| Full scan | every flop | 11,385 flops, 8 chains | `make scan-sim` |
| Control outputs after reset | known | known | `make reset-sim` |
| Line and branch coverage | 90% | 99.2%, 98.0% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |


## Open items and known weaknesses

- Release 1.2 misses the clock-tree limits on clk_core and clk_link (see
  the tables). On the layout of 06fc6d8 clk_link meets them, and clk_core
  misses its insertion (3.91 ns against 3.5). clk_core's sinks lie up to
  2.76 mm from its pin (`runs/designed_clock_trees.rst`), and on that
  placement its root's edges, 130 um over the 3 mm at which each edge gets
  a buffer of its own, put a stage on every path (`runs/closure_pass10.rst`).
- The rate switch passes at exactly 8.000 ns at ss on release 1.2 (8.011 ns
  on release 1.1). On the layout of 06fc6d8 the shortest phases are
  8.011 ns at ss, 8.005 ns at tt and 8.001 ns at ff, 1 ps over the limit
  at ff.
- The detailed route stage's antenna repair places diodes without the
  placement padding of `flow/npc_padding.tcl`; the ECO moves those that
  stand in a padding, and no stage checks the layout's npc.2 pairs apart
  from sign-off's DRC.
- The clock report judges g2 and g1. In shift only scan_clk runs, and it
  reaches the trees' roots through the scan clock's own buffers.
- Hold (+0.031 ns) and setup (+0.233 ns) have little margin.
- North pins stand 5 um apart from 13 um, as in release 1.1, so the east
  470 um of the north edge carry no pin. `flow/outline.tcl` fixes this.
- The global router gives the gcell row over a macro's top edge no
  vertical capacity, so the macros' read nets stay out of it and take
  straight guides (`flow/read_nets.tcl`).
- The ECO alone keeps the scan clock's nets from repair.
- 42,238 cells against the planned 36,000, at the fewest carriers allowed.
- One mutant survives, on a frame count bit that no input can reach.
- Event counters' Gray codes jump at their own domain's reset
  (documented, not mended).
- ATPG must take each falling-edge link enable and the flop before it as
  one scan cell.
- `clock_sinks` in `flow/common.tcl` counts delay cells as sequential.
- No trigger latency bound is specified around the automatic handover.
- No sign-off mode times scan_en switching between shift and capture.
- SRAM figures rest on the kit's typical view and are estimates.
- The rate switch is measured at the mux output.
- CI took about 11 minutes at the last check (a clean clone of 33a638f,
  with a flow beside it).

## Building and testing

CI runs `bash .ci/run`, which runs `make ci`: the eleven bench runs,
coverage and mutants on 6 threads beside the flow through scan stitching
on 8, with `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` on the stitched one. The check holds the die,
the core and every pin to `scripts/floorplan_reference.txt` (`make
floorplan-reference` writes it), traces the eight chains, and reads the
routing layers and the chain count from the flow's scripts; `make
test-check-floorplan` runs its 22 bad inputs.

`make signoff`, outside CI, builds the GDS from a clean checkout, runs
every sign-off group in every mode, writes the hand-off views (`make
handoff`) and runs the checks below. It fails if any part fails.

Stages: `synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `trees`,
`cts`, `grt`, `drt`, `eco`, `finish`, `gds`.
`make sink-map` lists each clock domain's sinks on the placed database,
and `make clock-report CLOCK_DB=build/flow/trees.odb` reports the trees on
placed wires. `make model` runs the Murphi models.

| Target | What it checks | Bad-input test |
|---|---|---|
| `make scan-sim` | a shift through all eight chains | `make test-scan-sim` |
| `make reset-sim` | no control output X or Z after reset | `make test-reset-sim` |
| `make rate-switch` | shortest clk_link phase at ss, tt and ff | `make test-rate-switch` |
| `make clock-report` | insertion and skew of every domain | `make test-clock-report` |
| `make clock-corners` | insertion of every domain at ss, tt and ff | none, a report |
| `make outline-report` | die, utilization and outline | `make test-outline-report` |
| `make views-readback` | every hand-off view read back | `make test-views-readback` |
| `make test-rx-throughput` | the RX figure falls below 2666 with m_axis_tready high in 25% of cycles | itself a bad input |

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`).

## Folders

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL, testbench, Murphi models |
| `constraints/`, `flow/`, `signoff/` | SDC by mode, flow, sign-off setup |
| `doc/` | specification, interface, review, integration, release notes |
| `integration/` | the neighbours' black-box view |
| `runs/` | run table and records |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
