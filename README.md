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

The final layout of release 1.0, signal wires on met1 (blue), met2 (red),
met3 (green) and met4 (orange), with the six SRAM macros in two rows. The
carrier assemblers and the register side fill the eastern column.

## Release 1.0

Release 1.0 is commit 9762c46. `make signoff` ran on it once from a clean
checkout, and every figure below comes from that run (`runs/release_1.0.rst`,
row `release-1.0` of `runs/runs.csv`). **The block is not signed off.** The
sign-off verdict is SIGNOFF FAIL, and the misses are listed under *Open items*
and in `signoff/pending`. The release notes are *lokrum_dlc 1.0 release
notes* (`doc/release_notes.rst`).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup slack at ss, routed, g2 and g1 | 0 | +0.137 ns | sign-off slack |
| Hold slack, routed, every mode and corner | 0 | +0.016 ns | sign-off slack |
| Sign-off in g2, g1 and shift on one layout (exit criterion 1) | SIGNOFF PASS | SIGNOFF FAIL | `signoff run`, release run |
| Shortest clk_link phase across G1 to G2 to G1, netlist with extracted delays (exit criterion 2) | at least 8.0 ns | 8.009 ns (ff), 8.010 ns at ss and tt, RATE-SWITCH PASS | `make rate-switch` |
| Trigger latency at both rates with a payload in flight (exit criterion 3) | at most 5 clk_link cycles | 3 at G2 and 3 at G1 on the RTL and on the final netlist, at most 4 over all runs | `test=workload` in sign-off bench and gatesim |
| Hand-off views from the final database (exit criterion 4) | GDS, LEF, Liberty, netlist, SPEF, SDC of each mode | all written by `make handoff`, each read back and passed (`runs/views_readback_release_1.0.txt`) | `make handoff`, `make views-readback` |
| TX payload samples per 1000 payload words | at least 1333 | 1333 | `test=workload` |
| TX non-idle words per 1000 clk_link cycles | 1000 | 1000 | `test=workload` |
| RX samples per 1000 clk_rx cycles, both lanes busy | at least 2666 | 2754 (2666 saturated) | `test=workload`, `test=rx_saturate` |
| Clock insertion delay, clk_core and hclk | at most 3.5 ns | 5.48 and 3.58 ns (missed) | `make clock-report` |
| Clock insertion delay, clk_link and clk_rx | at most 4.0 ns | 3.36 ns, and 4.07 ns on clk_rx (missed) | `make clock-report` |
| Clock skew in each domain | at most 0.6 ns | clk_core 1.22, hclk 0.37, clk_link 0.44, clk_rx 0.91 ns (clk_core and clk_rx missed) | `make clock-report` |
| Static IR drop per rail, 4 mW per SRAM | at most 3% | met (sign-off ir, static, 4 mW per SRAM) | sign-off ir |
| Signal routing on met1 to met4, power on met4 and met5 | as stated | met | sign-off routing and grid |
| Wide interfaces on the north edge in the PHY's and the DSP's order | as stated | in order, from `integration/north_edge.v` | `scripts/check_floorplan.tcl` in CI |
| Outline 2:1 at 46% starting utilization | 2:1, 46% | 2.0000:1, 46.00% at floorplan, 51.7% routed with macros | `make outline-report` |
| Die, locked at freeze | at most 4,362,822 um2 | 2,953.92 x 1,476.96 um, 4,362,822 um2 | sign-off size |
| Synthesized cells | about 36,000 (ceiling 72,000) | 42,275 | sign-off size |
| SRAM macros | six | six | sign-off macros |
| Full scan | every flop in a chain | 11,385 flops on eight chains (seven of 1,423, one of 1,424), 3 lockup latches, 0 mismatches in shift | `make scan-sim` |
| Control outputs after reset | known | known in reset and after it, RESET PASS | `make reset-sim` |
| Line and branch coverage | 90% | 99.4% and 98.1% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

## Closed and open

Against the first full pass's sign-off, the release run stands as follows.

| First pass | Release 1.0 |
|---|---|
| setup -0.764 ns at ss on the RX lane FIFO reads | met, +0.137 ns; read registers fixed at their pins through global placement and clocked behind a clkbuf_4 |
| ahb_hrdata -0.265 ns | met; the scoreboard's head result is registered |
| one npc.2 error | DRC clean; and2_0 and conb_1 padded at every legalization |
| 1,611 slew pins, scan_mode at 3.8 ns | 13 pins; scan_mode and the high-fanout nets on placed buffer trees, design repair after the diodes and in two ECO rounds on extracted wires |
| port skew, clk_rx 0.525 ns and shift 1.92 ns | met in every mode but clk_rx in g2 (0.512 ns) |
| clock slew 709 ps at the SRAM leaves | the SRAM clock pins on drivers of their own; 325.5 ps remains at one lockup latch |
| shortest G2 low phase 7.58 ns (review finding R6) | 8.009 ns at ff, 8.010 at ss and tt, four matched NAND stages |
| reset fault on m_axis_tvalid not caught by the reset simulation | caught, and kept among its bad inputs |
| `make signoff` never run from a clean checkout | run on the release commit |

Open, each also in `signoff/pending` and under *Open items*: the slew and
capacitance of one repair buffer and of the RX lane 0 read nets
(electrical), the clock slew at one lockup latch and the clk_rx port skew
(clocks), and the clock insertion delay and skew limits of the
specification's clock trees (`make clock-report`). The record group failed
because `runs/signoff.csv` held the first pass's figures; it was recorded
from the release layout after the run (`signoff run --record` on the groups
that give those figures).

## Sign-off

`signoff run signoff/lokrum_dlc.toml` ran every group on the release
layout in g2, g1 and shift, at ss, tt and ff with extracted parasitics (log
excerpt in `runs/signoff_release_1.0.txt`).

| Check | Result | Misses and cause |
|---|---|---|
| lock, design, size, structure, equiv, rtl, gatesim, goals | pass | |
| bench, coverage, mutants | pass | one mutant survives (see *Open items*) |
| crossings | pass (14 of 14) | |
| placement, macros, grid, routing, antenna, lvs | pass | |
| power, ir, corners, parasitics, sdc, constrained, exceptions | pass | |
| drc | fail on a stale row only | the layout is clean; the pending row for npc.2 had nothing under it |
| slack | fail on a stale row only | setup +0.137 ns and hold +0.016 ns; the pending row for setup had nothing under it |
| electrical | open, 10 of 28 | 13 slew pins at ss, worst place15630/A 2.75 ns behind wire18553, a clkbuf_1 of the ECO's repair that stands at the response FIFO's halo edge 800 um from its load; 9 capacitance pins, wire18553 149 fF (81.5) and u_rx0_fifo dout1[11] 87.9 fF (27.6) on the detoured read nets |
| clocks | fail, 29 of 33 | clock slew 325.5 ps at tt (150) on 34 pins, worst scan_lockup_0_0, 560 um from its leaf buffer; clk_rx port skew 0.512 ns (0.5) in g2 |
| record | fail, 16 of 19 | `runs/signoff.csv` held the first pass's figures (setup -0.764 ns); recorded from the release layout after the run |

After the run, the two stale rows were removed from `signoff/pending`, a
row was added for the clk_rx port skew, and the figures were recorded in
`runs/signoff.csv`. No sign-off has run with those files yet.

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
49 minutes, then the hand-off views and own checks 45.

The flow's stage targets are `synth`, `floorplan`, `scan`, `pdn`, `place`,
then `stitch` (scan chains), `cts` (clock trees, with hold repair in shift),
`grt` (global routing, repair and antenna repair), `drt` (detailed routing),
`eco` (design and setup repair on extracted wires, and delay cells at the
hold endpoints that the routed database still misses, timed one corner and
mode at a time, then a second round of design repair on the first round's
own routing), `finish` (fill) and `gds`. Each stage writes a database under `build/flow/` and runs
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

The block is not signed off. These are open, each with its figure from the
release run and its cause.

- Electrical: 13 pins over the 1 ns slew limit at ss and 9 over their
  capacitance limit. The worst is a clkbuf_1 (wire18553) that the ECO's
  design repair put on a net across the response FIFO macro. Legalization
  moved it to the macro's halo edge, 800 um from its load, and the second
  ECO round's repair left it. The RX lane 0 dout1 pins drive up to 87.9 fF
  against 27.6, because the global router sends the lower macro row's read
  nets past the macro's end before they climb to their registers. Three
  attempts at that detour missed (`runs/closure_pass2.rst`,
  `runs/closure_pass3.rst`). The last, a 2 um halo with the registers in the
  first row, overflowed in global routing and was taken back. The read
  registers' clkbuf_4 clock delay covers the setup side of it.
- Clock slew 325.5 ps at tt on 34 clock pins (150 allowed), the worst at
  scan_lockup_0_0. The latch stands in the channel over RX lane 0, and the
  nearest clk_link leaf buffer, to which the flow moved it from an upper
  tree level, is 560 um away.
- clk_rx port skew 0.512 ns in g2 at ss (0.5 allowed) on 2 of 76 port
  registers, the worst u_rx0_lane/in_data[15]. Its cause is not yet traced.
  The same register sets clk_rx's insertion delay of 4.07 ns.
- Clock insertion delay and skew against the specification: clk_core
  5.48 ns and 1.22 ns, hclk 3.58 ns, clk_rx 4.07 ns and 0.91 ns (`make
  clock-report` on the extracted layout). Three ways of building the trees
  did no better than the stock tree (`runs/clock_tree_attempts.rst`). The
  carrier stores' gated trees and the FIFO registers at the western macros
  set the latency.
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
- CI took about 27 minutes at the last check (commit 769440f), against the
  20 that it aims at. Synthesis and placement take most of it.
