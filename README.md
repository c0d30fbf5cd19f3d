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

The routed layout of release 1.3 (commit 5258b6c), signal wires on met1 to met4.

## Status

Release 1.3 is commit 5258b6c. `make signoff SIGNOFF_ARGS=--release` ran
once from a clean checkout of it with an empty build folder and gave
SIGNOFF PASS with 30 groups passed (row `release-1.3` of `runs/runs.csv`,
record `runs/release_1.3.rst`, notes in *lokrum_dlc release notes*). Every
figure below is from that run unless its row or column names another.
Releases 1.2 (2fd4bf3) and 1.1 (cd01580) stay buildable from their own
commits.

Release 1.3 mends clk_link's clock tree, which missed the specification's
limits on release 1.2. Its trunk levels merge groups while their union
fits, so that clk_link keeps one trunk level, and the tap balance runs in
rounds on legalized cells (fb527a0). The link mux's output NAND takes the
functional leg on pin A, whose rise and fall delays differ less than B's
(33a638f). The rate-switch check traces each link mux gate's clock input
from the netlist and stops on a clock arc without delay (5f4b97c). The ECO
leaves cells within a padded neighbour's padding free in its
legalizations (06fc6d8). The layout was
built anew from synthesis. Its die, core and pins are release 1.1's, fixed
in `flow/outline.tcl`, and CI checks them, the scan chains and the flow's
routing layers. The layout needs no ECO script or patch outside the flow.

Release 1.3 meets the clock-tree limits on clk_link, hclk and clk_rx and
clk_core's skew, and misses clk_core's insertion, which sign-off does not
judge. That miss stands in `signoff/pending` as a project row, so `make
signoff` exits non-zero on the clock report.

| Clock at ss, g2 | Limits | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| clk_core | 3.5 ns, skew 0.6 ns | 5.26, 1.07 ns | 3.99, 0.83 ns (missed) | 3.91 (missed), 0.55 ns |
| hclk | 3.5 ns, skew 0.6 ns | 3.57, 0.39 ns | 2.76, 0.33 ns | 2.85, 0.32 ns |
| clk_link | 4.0 ns, skew 0.6 ns | 3.36, 0.46 ns | 4.12, 0.79 ns (missed) | 3.66, 0.48 ns |
| clk_rx | 4.0 ns, skew 0.6 ns | 3.89, 0.75 ns | 3.61, 0.49 ns | 3.65, 0.49 ns |

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup slack at ss | 0 | +0.118 ns (g2, g1) | sign-off slack |
| Hold slack, every mode and corner | 0 | +0.043 ns (shift, ff); +0.049 ns (g2 and g1, ff) | sign-off slack |
| Sign-off, one layout (exit criterion 1) | SIGNOFF PASS | SIGNOFF PASS, 30 groups | `signoff run` |
| Shortest clk_link phase, G1 to G2 to G1 (2) | at least 8.0 ns | 8.007 ns at ss, 8.010 at tt, 8.013 at ff | `make rate-switch` |
| Trigger latency, payload in flight (3) | at most 5 cycles | 3, met on the final netlist | `test=workload`, bench, gatesim |
| Hand-off views (4) | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back | `make views-readback` |
| TX payload samples per 1000 payload words | at least 1333 | 1333 | `test=workload` |
| TX non-idle words per 1000 cycles | 1000 | 1000 | `test=workload` |
| RX samples of both lanes per 1000 payload words of one lane, over whole frames | at least 2666 | 2666 | `test=workload`, `test=rx_saturate`, `make test-rx-throughput` |
| Insertion, clk_core and hclk | at most 3.5 ns | 3.906 ns (missed) and 2.851 ns | `make clock-report` |
| Insertion, clk_link and clk_rx | at most 4.0 ns | 3.661 ns (3.681 from clk_g1) and 3.652 ns | `make clock-report` |
| Skew in each domain | at most 0.6 ns | clk_core 0.553, hclk 0.317, clk_link 0.480, clk_rx 0.487 ns | `make clock-report` |
| Static IR drop per rail | at most 3% | 0.28% | sign-off ir |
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

- clk_core misses its insertion limit (3.906 ns against 3.5). Its
  sinks lie up to 2.76 mm from its pin (`runs/designed_clock_trees.rst`),
  and on this placement its root's edges, about 130 um over the 3 mm at
  which each edge gets a buffer of its own, put a stage on every path
  (`runs/closure_pass10.rst`).
- The rate switch's shortest phase is 8.007 ns at ss, 7 ps over the
  limit. The cone's micro-placement moves the phases by a few ps from
  layout to layout. The gain that 33a638f was made for was judged by a
  check that ran the output NAND's clock arc at zero delay
  (`runs/release_1.3.rst`), and is not measured.
- The detailed route stage's antenna repair places diodes without the
  placement padding of `flow/npc_padding.tcl`; the ECO moves those that
  stand in a padding, and no stage checks the layout's npc.2 pairs apart
  from sign-off's DRC.
- The clock report judges g2 and g1. In shift only scan_clk runs, and it
  reaches the trees' roots through the scan clock's own buffers.
- Hold (+0.043 ns) and setup (+0.118 ns) have little margin.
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
- CI took about 10 minutes at the last check (a clean clone of c8c4bf1,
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
