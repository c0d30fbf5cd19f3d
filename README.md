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

The final layout of the fifth closure pass (commit cd01580), signal wires
on met1 (blue), met2 (red), met3 (green) and met4 (orange), with the six
SRAM macros in two rows. The carrier assemblers and the register side fill
the eastern column.

## Status

The latest `make signoff` ran from a clean checkout of commit cd01580 (the
fifth closure pass, `runs/closure_pass5.rst`, row `pass5-signoff` of
`runs/runs.csv`), and every figure below comes from that run unless the
row names another. The sign-off verdict is **SIGNOFF PASS** with 30
groups passed and none failed or open (frozen, rebuilt, levels and faults
have nothing to judge). The project's own clock report still misses the
specification's insertion delay and skew limits on clk_core, hclk and
clk_rx (listed in `signoff/pending` as a project row and under *Open
items*), so `make signoff` as a whole exits with an error; every other own
check passes.

Release 1.0 (commit 9762c46) is the last release with release notes
(*lokrum_dlc 1.0 release notes*, `doc/release_notes.rst`) and its own
record (`runs/release_1.0.rst`). The integration notes still give release
1.0's figures except where they name the fifth pass. `make handoff` writes
the hand-off views of the current layout.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup slack at ss, routed, g2 and g1 | 0 | +0.082 ns (fourth pass -0.119 ns) | sign-off slack |
| Hold slack, routed, every mode and corner | 0 | +0.003 ns | sign-off slack |
| Sign-off in g2, g1 and shift on one layout (exit criterion 1) | SIGNOFF PASS | SIGNOFF PASS, 30 groups passed | `signoff run` in `make signoff` |
| Shortest clk_link phase across G1 to G2 to G1, netlist with extracted delays (exit criterion 2) | at least 8.0 ns | 8.008 ns (high phase at tt), 8.011 ns at ss and ff, RATE-SWITCH PASS | `make rate-switch` |
| Trigger latency at both rates with a payload in flight (exit criterion 3) | at most 5 clk_link cycles | 3 at G2 and 3 at G1 on the RTL and on the final netlist, at most 4 over all runs | `test=workload` in sign-off bench and gatesim |
| Hand-off views from the final database (exit criterion 4) | GDS, LEF, Liberty, netlist, SPEF, SDC of each mode | all written by `make handoff`, each read back and passed (`runs/views_readback_pass5.txt`) | `make handoff`, `make views-readback` |
| TX payload samples per 1000 payload words | at least 1333 | 1333 | `test=workload` |
| TX non-idle words per 1000 clk_link cycles | 1000 | 1000 | `test=workload` |
| RX samples per 1000 clk_rx cycles, both lanes busy | at least 2666 | 2754 (2666 saturated) | `test=workload`, `test=rx_saturate` |
| Clock insertion delay, clk_core and hclk | at most 3.5 ns | 5.26 and 3.57 ns (missed) | `make clock-report` |
| Clock insertion delay, clk_link and clk_rx | at most 4.0 ns | 3.36 and 3.89 ns | `make clock-report` |
| Clock skew in each domain | at most 0.6 ns | clk_core 1.07, hclk 0.39, clk_link 0.46, clk_rx 0.75 ns (clk_core and clk_rx missed) | `make clock-report` |
| Static IR drop per rail, 4 mW per SRAM | at most 3% | met (sign-off ir, static, 4 mW per SRAM) | sign-off ir |
| Signal routing on met1 to met4, power on met4 and met5 | as stated | met | sign-off routing and grid |
| Wide interfaces on the north edge in the PHY's and the DSP's order | as stated | in order, from `integration/north_edge.v` | `scripts/check_floorplan.tcl` in CI |
| Outline 2:1 at 46% starting utilization | 2:1, 46% | 2.0000:1, 46.00% at floorplan, 51.6% routed with macros | `make outline-report` |
| Die, locked at freeze | at most 4,362,822 um2 | 2,953.92 x 1,476.96 um, 4,362,822 um2 | sign-off size |
| Synthesized cells | about 36,000 (ceiling 72,000) | 42,275 | sign-off size |
| SRAM macros | six | six | sign-off macros |
| Full scan | every flop in a chain | 11,385 flops on eight chains (seven of 1,423, one of 1,424), 3 lockup latches, 0 mismatches in shift | `make scan-sim` |
| Control outputs after reset | known | known in reset and after it, RESET PASS | `make reset-sim` |
| Line and branch coverage | 90% | 99.4% and 98.1% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

## Closed and open

Against the first full pass's sign-off, release 1.0, the fourth pass and
the fifth stand as follows.

| First pass | Release 1.0 | Fourth pass (447f0f9) | Fifth pass (cd01580) |
|---|---|---|---|
| setup -0.764 ns at ss on the RX lane FIFO reads | met, +0.137 ns; read registers fixed at their pins through global placement and clocked behind a clkbuf_4 | -0.119 ns on one read register behind a buffer chain | met, +0.082 ns: the ECO removes the 661 buffers that the repair at global routing strung on 64 detoured read nets |
| ahb_hrdata -0.265 ns | met; the scoreboard's head result is registered | met | met |
| one npc.2 error | DRC clean; and2_0 and conb_1 padded at every legalization | DRC clean | DRC clean |
| 1,611 slew pins, scan_mode at 3.8 ns | 13 pins; buffer trees for the high-fanout nets, design repair after the diodes and in two ECO rounds | 5 pins at ss, worst 1.072 ns on a tie net | met: one tie cell a gate, and a 20% slew margin in the ECO's repair |
| RX lane dout1 pins up to 132 fF (27.6 allowed) | 87.9 fF | met: read nets routed straight in the ECO | met |
| port skew, clk_rx 0.525 ns and shift 1.92 ns | met in every mode but clk_rx in g2 (0.512 ns) | met in every mode | met in every mode |
| clock slew 709 ps at the SRAM leaves | SRAM clock pins on drivers of their own; 325.5 ps at one lockup latch | met: far registers on clkbuf_4 drivers of their own | met |
| shortest G2 low phase 7.58 ns (review finding R6) | 8.009 ns at ff, 8.010 at ss and tt | 8.008 ns at tt, 8.011 at ss and ff | 8.008 ns at tt, 8.011 at ss and ff |
| reset fault on m_axis_tvalid not caught by the reset simulation | caught, and kept among its bad inputs | caught | caught |
| `make signoff` never run from a clean checkout | run on the release commit | run on 447f0f9 | run on cd01580 |

Open, in `signoff/pending` as a project row and under *Open items*: the
clock insertion delay and skew limits of the specification's clock trees
(`make clock-report`), which three ways of building the trees have missed.
Nothing that sign-off judges is open.

## Sign-off

`signoff run signoff/lokrum_dlc.toml` ran every group on the fifth pass's
layout in g2, g1 and shift, at ss, tt and ff with extracted parasitics (log
excerpt in `runs/signoff_pass5.txt`).

| Check | Result | Notes |
|---|---|---|
| lock, design, size, structure, equiv, rtl, gatesim, goals | pass | |
| bench, coverage, mutants | pass | one mutant survives (see *Open items*) |
| crossings | pass (14 of 14) | |
| placement, macros, grid, routing, antenna, lvs, drc | pass | |
| power, ir, corners, parasitics, sdc, constrained, exceptions | pass | |
| clocks | pass (33 of 33) | clock slew and port skew met in every mode |
| slack | pass (78 of 78) | setup +0.082 ns at ss in g2 (u_tx_lane buffer_word[0][4] enable, clk_link); hold +0.003 ns in shift at ff |
| electrical | pass (28 of 28) | |
| record | pass (19 of 19) | figures recorded from this layout just before the run (`signoff run --only size,placement,routing,power,slack,constrained,exceptions --record`) |

The setup and slew rows left `signoff/pending` before the run, on the
project's own extraction of the ECO result (setup +0.20 ns in g2, hold
+0.02 ns in shift, no data pin over slew or capacitance at nominal RC).

## Building and testing

CI runs `bash .ci/run`, which runs `make ci`: the function checks on 6
threads beside the flow on its fixed 8, so that neither waits for the
other; it fails if either fails.

- `signoff run signoff/lokrum_dlc.toml --only lock,design,bench,coverage,mutants`:
  the locked limits, the design rules, the eleven bench runs on the RTL, their
  line and branch coverage, and the mutants;
- `make -f flow/flow.mk ci-flow`: ORFS synthesis, then the project's
  floorplan, scan replacement, power grid and placement stages, a check of
  the placed database (unconstrained endpoints, constraints that match
  nothing, illegal macros, unconnected supplies), `signoff run --early` on
  the placed database, and `scripts/check_floorplan.tcl` with its own test.

`make signoff` rebuilds everything from a clean checkout and runs outside
CI: the flow to GDS, `signoff run` with every group in g2, g1 and shift, the
hand-off views and the project's own checks below. It fails if any part
fails, and runs every part regardless. On the release run it took about four
hours and a quarter on 8 threads: placement 14 minutes, clock trees 14,
global routing 19, detailed routing 71, the two ECO rounds 39 and sign-off
49 minutes, then the hand-off views and own checks 45. On the fourth pass,
from the clock trees on: clock trees 18 minutes, global routing 24,
detailed routing 92 (with scratch runs beside it), the ECO with its
read-net step 72, sign-off 52, the hand-off views and own checks 34. On the
fifth pass, from the ECO on: the ECO 63 minutes, the record run 18, sign-off
46, the own checks 12 (the hand-off views written beside the record run).

The flow's stage targets are `synth`, `floorplan`, `scan`, `pdn`, `place`,
then `stitch` (scan chains), `cts` (clock trees, with hold repair in shift),
`grt` (global routing, repair and antenna repair), `drt` (detailed routing),
`eco` (the buffer chains that repair strung on the SRAMs' read nets
removed, one tie cell beside each gate of a far-spread tie net, and the
read nets at the SRAMs' top edges routed straight, with a buffer over the
pin where the load stands over 80 um away; then design and
setup repair on extracted wires, and delay cells at the hold endpoints that
the routed database still misses, timed one corner and mode at a time;
design repair again on placement estimates after each legalization; and a
second round of design repair on the first round's own routing), `finish`
(fill) and `gds`. Each stage writes a database under `build/flow/` and runs
again only when the content of its inputs changes. `make picture` and
`make routed-picture` draw the pictures in `runs/`.

### The project's own checks

Each check prints its figures, fails on a miss, and has a test that shows it
failing on a bad input.

| Target | What it checks | Bad-input test |
|---|---|---|
| `make scan-sim` | traces the eight chains in the final netlist and shifts a random pattern through all of them in Icarus | `make test-scan-sim`: swapped, cut and disabled chains |
| `make reset-sim` | four-state simulation in Icarus: no control output is X or Z after reset | `make test-reset-sim`: a reset dropped from flops behind outputs |
| `make rate-switch` | netlist simulation G1 to G2 to G1 with the core running, SDF at ss, tt and ff, shortest clk_link phase at the mux output against 8.0 ns (review finding R6) | `tests/cases/rate_switch/run.sh`: a broken handover |
| `make clock-report` | insertion delay and skew of every domain at ss against 3.5, 4.0 and 0.6 ns, clk_link from the reference clock's pin through the mux | `make test-clock-report`: a tight limit and a slowed leaf buffer |
| `make outline-report` | die, core, areas, utilization and the outline that 46% gives | `make test-outline-report`: a die off 2:1, a missing netlist |
| `make views-readback` | reads the hand-off views back: LEF and Liberty in OpenROAD under a small top, the GDS in KLayout, each mode's SDC in OpenSTA on the hand-off netlist | `make test-views-readback`: a renamed LEF pin, a wrong SIZE, a dropped or cut Liberty, an SDC naming a missing pin, a renamed GDS top, a missing netlist |

`make handoff` writes the hand-off views to `build/flow/handoff/`: the GDS,
an abstract LEF, Liberty models at ss, tt and ff for each mode (each written
in a session with that one corner loaded), the final netlist, SPEF at each
corner and the SDC of each mode.

Other targets are `make model` (the Murphi models, with rumur from Debian)
and `make lint`.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lokrum_dlc` |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the read protocol and the TX lane |
| `constraints/` | SDC of each mode |
| `flow/` | ORFS settings and the project's stage scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `integration/` | black-box view of the PHY, DSP and fabric at the north edge, the pin order's source |
| `runs/` | run table, run records, sign-off figures and the layout pictures |
| `scripts/`, `tests/cases/` | the project's own checks, the hand-off read-back and their bad inputs |

## Open items and known weaknesses

Sign-off passes on the fifth pass's layout (commit cd01580). These are
open or known, each with its figure from that run and its cause.

- Clock insertion delay and skew against the specification: clk_core
  5.26 ns and 1.07 ns, hclk 3.57 ns, and clk_rx's skew 0.75 ns (`make
  clock-report` on the fifth pass's extracted layout; clk_rx's insertion,
  3.89 ns, and clk_link meet). Three ways of building the trees did no
  better than the stock tree (`runs/clock_tree_attempts.rst`). The carrier
  stores' gated trees and the FIFO registers at the western macros set the
  latency.
- Hold is met by 3.4 ps at ff in shift (u_ahb_regs counter synchronizer,
  behind a crossing from g_unpack[1]), and setup by 82 ps at ss in g2: the
  layout has little margin either way.
- The RX lane read nets are met only because the ECO reworks them: the
  global router gives the gcell row that holds a lower macro's top 0.8 um
  no vertical capacity, so the stages before the ECO detour those nets and
  the repair at global routing strings buffers along the detours (661 on
  64 nets, removed again in the ECO's read-net step). The stages before the
  ECO still see the detour and its delay.
- The ECO holds the scan clock's nets from its port to the clock muxes
  dont_touch, since the flow's constraints treat them as data; the stages
  before the ECO still repair them as data nets.
- The north pins stand 4.6 and 5.06 um apart from 13 to 2,478 um instead of
  5.9 um over the whole core width, because the placement stage divides
  whole microns in integer arithmetic (`flow/pins.tcl`, `place_edge` and
  `north_order`). The order is right, and the east 470 um of the edge are
  free. The fix changes the placement, so it waits for the next layout.
- 42,275 synthesized cells (sign-off count) against the planned 36,000: four
  carriers is the lowest count that the accepted range allows with the
  synthesis settings that meet timing.
- One mutant survives: bit 8 of the RX unpacker's count of whole frames
  waiting in the lane FIFO. The count never exceeds the FIFO's 20 frames,
  so no input can tell the mutant apart; the `rx_wrap` run carries 300
  frames of one carrier on each lane past the sequence wrap and passes with
  the mutant in.
- The falling-edge link enables follow a rising-edge flop of their root in
  the chains, so each loads the value of the flop before it and adds no
  shift cycle; ATPG must treat each pair as one.
- `clock_sinks` in `flow/common.tcl` takes the delay cells (dlygate,
  dlymetal) for sequential cells. It serves the clock pin placement, before
  any delay cell exists, and the clock balancing, where it has not mattered
  yet.
- The specification gives no latency bound for triggers taken around the
  automatic handover after phy_rst_n with CTRL.RATE at 1, or after hresetn at
  G2; the bench checks none there.
- No sign-off mode times scan_en switching between shift and capture; only
  the flow bounds it.
- SRAM timing rests on the kit's typical view only, derated by 10%, so every
  figure that involves a macro is an estimate.
- The rate-switch test measures clk_link at the mux output, as review
  finding R6 asks. Behind the tree the high phase at the registers is a
  median of 69 ps shorter at ss on the first layout, by a stage-delay
  estimate.
- CI took 20 minutes at the last check (commit cd01580, in a clean clone,
  with the own checks of `make signoff` running beside it), against the 20
  that it aims at. The function checks run beside the flow; synthesis and
  placement take most of the time.
