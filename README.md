# Barranca-HT

Barranca-HT is the home tracker of one memory-controller cluster of a mesh server
processor, in ASAP7 at 900 MHz. It takes coherent requests from the mesh stop on two
credit-based 72-bit ports, hashes each line address to one of eight slices, and answers
every request with an accept, a retry or a reject. Each slice holds a 28-entry tracker
with a full address compare per entry, the one-cycle allocation decision, a
starvation-grant scheduler, a logged-line filter and four class retry queues on
256x32 SRAMs. Accepted requests go east to the memory and snoop pipeline on two 96-bit
valid/ready channels, deallocations come back on two 16-bit ports, and freed entries
return to logged requesters as credit grants. The top also holds AXI4-Lite registers,
an IEEE 1149.1 TAP and a March C- BIST controller for all 32 SRAMs.

The design has two levels: `bht_slice`, hardened once and placed eight times, and
`bht_top`.

![routed bht_slice](runs/bht_slice_route.png)

The routed slice of run `bht_slice_16_signoff`: the four SRAMs stand at the far (north)
edge in back-to-back pairs, and the spine edge with its pins is to the south. The slice's
own M6 wires stay over the SRAM block; the rest of its M6 is left to the top. The top's
routed final database is in `runs/bht_top_22_final.png` (layout, run `bht_top_22_eco`)
and `runs/bht_top_22_final_paths.png` (its worst setup paths at SS); where its global route
was crowded, before and after the placement change of that run, is in
`runs/bht_top_20_grt_overflow.png`. Each run's record in `runs/` tells how it was made
and what it found.

## Status

**The design is not signed off.**

- `bht_slice` signs off: SIGNOFF PASS, 28 checks, on a new machine from an empty build
  (run `bht_slice_17_signoff`, commit `45c15ef`). Its scan wiring misses the
  specification's share (9.04% against 4%; `slice_scan_wiring` in `signoff/pending`).
- `bht_top` runs from synthesis to GDS through the flow (`make top-final`). Its last
  detailed route left 2,585 router violations after the stage's four iterations (run
  `bht_top_20_route`, flow of commit `917a3f8`). Its ECO stage repairs on the extracted
  route and estimates the nets that it changes from placement: a first pass (run
  `bht_top_21_eco`, commit `d92725b`, at the kit's wire RC), a second pass on the first
  pass's own route (run `bht_top_22_eco`, commit `0b02bcd`, at 1.2 times that RC) and a
  hold session at FF alone. Its final database reads setup -72.3 ps at SS (TNS -4.7 ns; -218.4 ps on run
  20's final), hold met in every mode, and 1,322 router violations left. The worst path
  runs through a 330 um net whose repeaters the second pass's repair removed; the
  stage's repair now removes no buffer (commit `ce15be9`, not yet run). The next paths
  lie behind up to 134 ps of clock skew, which the ECO stage does not touch.
- The top's sign-off run on that final database (run `bht_top_22_signoff`) ends SIGNOFF
  OPEN: 23 checks pass, and routing, drc, lvs, slack, clocks and electrical fail, each
  under its `bht_top:` row in `signoff/pending`; its figures are in `runs/signoff.csv`.
  Scan shift and BIST through the TAP pass on the flow's final netlists of both levels;
  flat timing, clock insertion and skew, and scan wiring miss (rows `flat_timing`,
  `clock_insertion`, `top_scan_wiring`).
- Every item that is not met stands in `signoff/pending` and in the table below.

The ECO stages of both levels are flow stages (`flow/bht_slice/eco.tcl`, and
`flow/bht_top/eco.tcl` with `flow/bht_top/eco_route.tcl`), run by `make slice-final` and
`make top-route`. No ECO patch or metal change exists outside them. The commands of run
`bht_top_22_eco`, which ran the top's stage from its second pass on the first pass's
database and then the final stage, are kept in `runs/scripts/bht_top_22_eco.sh`,
outside the build and CI; they run at commit `0b02bcd`.

The RTL is frozen at the content of commit `08182fa`, declared at commit `64f55bb` once
coverage had joined CI (see the plan, section "RTL freeze"). An RTL change needs a reason
from a report, a review row or a failing test, named in its commit message; commits
`7acca15`, `00470aa` and `7b7ed3e` are the changes since. The divider that makes
`axi_clk` runs through every reset, so that the AXI4-Lite slave is reset after any
power-up (`make power-up-sim`), and the TAP captures a copy of the BIST fail flags that
holds while its synchronized done reads 1 (the bench's jtag run). The global-route and
ECO stages end with a hold repair at FF alone on every endpoint, the captures on
`axi_clk` among them, which their two-corner sessions leave out.

## Targets and results

Figures name the run and the commit that made them. Placement figures are before the
clock tree, with ideal clocks, at SS with 5% OCV and the specification's uncertainty.

| target | specification | result | run, commit |
|---|---|---|---|
| workload throughput | at least 1,950 requests per 1,000 cycles | 2,000 | `bht_slice_16_signoff` bench, `fb031ab` |
| one slice under both ports (hotspot) | at least 990 decisions per 1,000 cycles | 1,000 | same |
| latency without contention | at most 10 cycles | 8 | same |
| throughput at 24 and 48 entries | at least 1,950 | 1,994 (8 retries) and 2,000 | `throughput_entries`, `dde71b9` |
| bench on the RTL and netlists | every run passes | 12 of 12, the jtag run with its captures across a core reset; gate-level on the synthesized and final slice netlists | `bht_slice_17_signoff`, `45c15ef`; the top's bench check in CI, `e4adb98` |
| coverage | 90% of lines and branches | top 99.5% of lines (859 of 863) and 99.5% of branches (370 of 372), slice 98.6% and 98.2% | sign-off coverage check, `e4adb98` (top, in CI) and `bht_slice_17_signoff` |
| mutants, `bht_top` | 85% of 30, 70% of 20 | 28 of 30, 19 of 20; the new survivor stops the divider in reset, which no bench run can tell from the design at the ports and `make power-up-sim` catches (29 of 30 at `7acca15`) | sign-off mutant check in CI, `e4adb98` |
| mutants, `bht_slice` | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `bht_slice_16_signoff`, `fb031ab` |
| protocol models | every property | pass: 1,149,830 and 493,550 states | `make model`, `791a689` |
| control outputs after reset (Icarus) | none unknown | 14 of 14 known | `four_state_sim.sh`, `5153bc8`; again at `45c15ef` |
| AXI4-Lite slave after a power-up with both resets released together | reset, valids and readies 0 | reset in the forced state and in 1,000 random power-up states (16 of 1,001 left unreset before the divider change) | `make power-up-sim`, `45c15ef` |
| slice size | about 22,000 placed cells | 23,519 synthesized, 25,932 routed; outline 126.36 x 84.24 um | `bht_slice_16_signoff`, `fb031ab` |
| top's own size | about 15,000 cells | 44,336 synthesized, 47,007 placed, 51,581 at global route (on the slice of run `bht_slice_17_signoff`) | `bht_top_20_route`, `917a3f8` |
| core clock, slice, routed | 1.111 ns at every corner | setup +12.8 ps, hold +6.1 ps, every mode | `bht_slice_16_signoff`, `fb031ab` |
| core clock, top, placed | -56 ps (5%) at placement | -3.4 ps setup at placement; after the tree -3.3 ps setup, +1.8 ps hold at FF alone on every endpoint | `bht_top_20_route`, `917a3f8` |
| clock slew at the slice's registers | at most 60 ps at TT | 52.784 ps (60.608 ps on 3 pins with clones of 10 registers, run `bht_slice_15_signoff`) | `bht_slice_16_signoff`, `fb031ab` |
| clock slew at the top's registers | at most 60 ps at TT | routed, extracted, final database after the ECO stage: 65.1 ps on 24 of 13,313 register clock pins (`u_ingress.g_port[1].g_slot[9].request[42]_reg`), behind ingress clock gates (ICGx2) driving 10 registers each | `bht_top_22_signoff` on the final of `bht_top_22_eco`, `0b02bcd` |
| clock insertion and skew | at most 600 ps (710 for `axi_clk`), skew 100 ps | flat through both levels on the final database after the ECO stage, extracted: `clk` 650.0 ps at SS (512.2 ps at TT, 439.1 ps at FF), skew 137.5 ps at SS, 108.6 ps at TT, 99.0 ps at FF; `axi_clk` 617.0 ps at SS | `make clock-insertion` on the final of `bht_top_22_eco`, `0b02bcd` |
| SLVT share | at most 32% per level | slice 0.9%, top 6.3% (3,289 of 52,316 cells) on its final database | `scripts/slvt_share.tcl` on `bht_slice_16_signoff`; `make slvt-share-top` on the final of `bht_top_22_eco` |
| partition utilization | 53% | floorplan sized for 53%, 48.7% of the core at placement | `make check-floorplan` on `bht_slice_16_signoff` |
| top channels | at most 12 um | 12.0 um spine and edges, 9.95 to 10.10 um elsewhere | `bht_top_4_place`; the same floorplan since |
| static IR drop, slice | 0.4% at the analysed load | 0.29% (VDD) and 0.30% (VSS) | `bht_slice_16_signoff`, `fb031ab` |
| static IR drop, top | 2.0% at the analysed load | 1.40% (VDD) and 1.31% (VSS) on the final database after the ECO stage; own check at 1.25 times the heavier load 2.00% and 2.03% against 2.5% | `bht_top_22_signoff` (ir check); `make ir-scaled` with its power, on the final of `bht_top_22_eco`, `0b02bcd` |
| scan chains | eight per level, within 1% | slice 602 to 603 flops, all shift (runs `bht_slice_16_signoff` and `bht_slice_17_signoff`); top 6,469 flops a chain with the slice's chains, all eight shift zeros, ones and random patterns on the flow's final netlists of both levels | `scripts/scan_shift_sim.py`; `make scan-shift-top` on the final of `bht_top_22_eco`, `0b02bcd` |
| scan wiring | at most 4% of routed signal wiring | slice 9.04% (the chains and the scan enable need at least about 5.0% by spanning-tree bounds); top 6.98% (68,757 of 984,609 um) | `make check-slice-final` on `bht_slice_16_signoff`; `make scan-wiring-top` on the final of `bht_top_22_eco` |
| BIST through the TAP on final netlists | March C- passes, a fault is flagged | passes in 3,687 cycles and flags only the faulty SRAM (00400000), on the flow's final netlists of both levels | `make bist-final` on the final of `bht_top_22_eco`, `0b02bcd`, with `bht_slice_17_signoff` |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS, 28 checks, on a new machine from an empty build (run `bht_slice_17_signoff`); top SIGNOFF OPEN on its final database after the ECO stage: 23 checks pass, routing, drc (71 markers in 236 of 1,176 windows), lvs, slack, clocks and electrical fail under their rows in `signoff/pending`; figures recorded | `bht_slice_17_signoff`, `45c15ef`; `bht_top_22_signoff` on the final of `bht_top_22_eco`, `0b02bcd` |
| top global route | no overflow | 317 after the stage's first route (1,051 in run `bht_top_19_grt`), 27 of it in the spine where column 2's channel meets it (869 there in run 19); its repair runs in the router's incremental mode, which counts no overflow but warns that congestion remains; setup on global-route parasitics -7.2 ps at SS (TNS -20.2 ps), above the floor of -30 ps for a detailed route; hold +2.1 ps at FF alone on every endpoint (+2.0 ps in the two-corner session, which leaves the captures on `axi_clk` out, as run 19's +2.0 ps did) | `bht_top_20_route`, `917a3f8` |
| top detailed route | no violation | 2,585 router violations after four iterations (51,756, 12,455, 11,750, 2,585), 986 of them in the spine at x = 360 to 440 um and 322 at its west end; after the ECO stage's first pass 802, after its second 1,080, and after its FF session 1,322; sign-off counts 1,201 rule violations and 430 shorts on the final | `bht_top_20_route`, `917a3f8` (route); `bht_top_21_eco`, `d92725b`, and `bht_top_22_eco`, `0b02bcd` (ECO stage); `bht_top_22_signoff` |
| core clock, top, routed | 1.111 ns at every corner | final database after the ECO stage, by the sign-off slack check: setup -72.3 ps at SS (174 endpoints, TNS -4.74 ns; `u_slice_7/gnt_valid` to `u_rsp_egress.write_pointer[47]_reg` through a 330 um net whose repeaters the second pass removed), +107.5 ps at TT, +207.2 ps at FF; hold +1.3 ps at FF, +5.3 ps at TT, +7.5 ps at SS in every mode. Flat through both levels: setup -174.5 ps at SS (into slice 0), shift hold -0.1 ps at SS and -1.5 ps at FF. After the first pass -96.9 ps at SS, extracted; on the detailed route before the ECO stage -92.9 ps; on run `bht_top_20_route`'s final, with the stage of `2859f16`, -218.4 ps | `bht_top_22_signoff` and `make flat-timing` on the final of `bht_top_22_eco`, `0b02bcd`; `bht_top_21_eco`, `d92725b`; `bht_top_20_signoff` |

## Building

`make ci` is the test command: it runs what CI checks on every landing
(`.ci/run` calls it). Other targets:

| target | what it builds |
|---|---|
| `make slice-place` | synthesis, floorplan, scan and placement of `bht_slice`, mode reports and the floorplan check |
| `make slice-final`, `make slice-views` | the slice's clock tree, routing, ECO stage, final database, GDS and mode reports, then its LEF and one Liberty view per corner for the top |
| `make top-synth`, `make top-place` | synthesis, floorplan, scan and placement of `bht_top` on the slice's views |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock tree, routing, ECO stage, final database and GDS |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every own check below, one line each (hours; outside CI) |
| `make flat-timing`, `make clock-insertion` | flat timing of both levels' final netlists with every slice's SPEF, every mode at SS and FF; insertion and skew through the hierarchy |
| `make ir-scaled` | static IR drop of the top at 1.25 times the heavier of the workload and BIST |
| `make scan-shift-slice`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make bist-final` | March C- on all 32 SRAMs through the TAP on the final netlists of both levels |
| `make check-slice-final` | scan wiring share, SLVT share and scan shift on the routed slice |
| `make model` | both Murphi models (outside CI; needs the Debian package `rumur`) |
| `make model-unclaimed`, `make model-fault` | the models' counterexample without claims, and the seeded faults |
| `scripts/bench.sh` | the self-checking bench in Verilator, all twelve runs |
| `scripts/throughput_entries.sh` | the workload at 24 and 48 tracker entries |
| `scripts/four_state_sim.sh` | four-state simulation in Icarus: no control output unknown after reset |
| `make power-up-sim` | two-state simulation of the top from a forced and 1,000 random power-up states: the AXI4-Lite slave is reset with both resets released together (`make power-up-sim-bad` checks that it catches a divider that stops in reset) |

The own checks' deliberately wrong inputs are in `tests/cases/`. A target named after a
check with `-bad` added (for example `make flat-timing-bad`) passes only when that check
rejects its wrong input.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and from Debian rumur for the models and xvfb
for the layout pictures (`make deps` installs both; `make signoff` runs it first). Build
outputs go to `build/`.

## Where things are

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, its reference model, cell models for own simulations, smoke benches |
| `model/` | Murphi models of the retry and grant protocol |
| `constraints/` | one SDC per level and mode, with shared files by clock and interface |
| `flow/` | the Tcl flow: library, synthesis, scan, and per-level setup, floorplan, power grid, placement, clock and routing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | the plan, the interface specification, the design review, the model notes and the integration notes |
| `runs/` | the runs table, run records and layout pictures |
| `scripts/` | CI and the project's own checks |
| `tests/cases/` | deliberately wrong inputs that each own check must reject |
