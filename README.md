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
own M6 wires stay over the SRAM block; the rest of its M6 is left to the top. The placed
top of run `bht_top_14_place` (placement density; the spine and column 2's channel are the densest) is in `runs/bht_top_place.png`, and where
the global route of the top of run `bht_top_9_route` still overflows is in
`runs/bht_top_grt_overflow.png` (placement) and `runs/bht_top_grt_overflow_cts.png`
(clock stage; red: a 2 um tile twelve or more tracks short), and what is left with a
fence for each slice's response lane in `runs/bht_top_grt_overflow_lanes_cts.png` (clock
stage of run `bht_top_10_route`, 106 of overflow). Run `bht_top_11_route` routes the
clock nets alone before each full route and times them on those routes. The top's first
detailed route, still dirty, is in `runs/bht_top_route.png` (the latest, of run `bht_top_17_grt`, in
`runs/bht_top_17_route.png`), and that first route's worst setup paths
on the extracted parasitics in `runs/bht_top_route_paths.png` (run `bht_top_12_route`).

**The design is not signed off.** `bht_slice` was hardened again in this revision so that
the top can route across it: its own wires use M6 only over its SRAM block, and the rest
of its M6 holds only its supply straps (run `bht_slice_10_route`; see the plan, section
"Routing tracks"). Its whole sign-off run on this build is listed in the table below. Its
scan wiring misses the specification's share. `bht_top` is placed on the slice's views
and has its clock tree. Its first detailed route (run `bht_top_12_route`, on the
global-route stage of commit `9566c5d`) stopped, as the flow sets, after four iterations
with 16,729 router violations, and its GDS was streamed from it without the ECO stage, in
a scratch build. A first sign-off run of the top read that dirty layout (run
`bht_top_12_signoff`: every check of the logic, layout, timing and project groups, the
layout-versus-GDS check and the gate-level bench; the kit's DRC deck on its own): 14
checks pass, IR drop among them (1.45% on VDD), and every miss is listed under `bht_top:`
in `signoff/pending` with its cause. A second detailed route, of the global-route stage
whose repair runs in the router's incremental mode (run `bht_top_13_route`), left 19,300
router violations in the same hot spot, and a sign-off run of every check but DRC on its
scratch final passed 19 checks. On a new machine the slice signed off again from an
empty build (run `bht_slice_13_signoff`), and the top was placed again and taken through
its clock tree, whose far sinks now get leaf buffers, and its global route, which ends
at -25.2 ps of setup (run `bht_top_14_place`); that database has not been routed in
detail yet. The same run traced the routing hot spot to the ingress's read multiplexers,
crowded into the spine by exclusive fences (`runs/bht_top_14_place.rst`). Placement
trials at a lower density, with the ingress's data path fenced by bit and with fewer
buffer slots per port did not take the hot spot away (run `bht_top_15_place`). The RTL change of commit `7acca15` grew the slice (outline
126.36 x 84.24 um), and its rebuild with the SRAM grid's south rail fed and an ECO setup
margin (run `bht_slice_15_signoff`) missed only the clock slew limit, by 0.6 ps on 3 pins.
With each clock gate's clones limited to 8 registers the slice signs off again
(SIGNOFF PASS, 27 checks, run `bht_slice_16_signoff`, commit `fb031ab`). On that slice the top
was placed again, and the cause of its crowded spine is that global placement diverges on
the free logic and reverts to an unspread snapshot. A second placement with that logic
fenced where the first left it converged and halved the crowded bins, but overflowed in
global routing at the spine's west end and was reverted. The flow's own global-route stage
on the new slice ends at -53.9 ps of setup, below the floor for a detailed route (run
`bht_top_16_place`). With the top's clock nets on M6 and M7 and higher global-route
adjustments on the pin layers, the next detailed route left 10,384 router violations
after four iterations, most in one 60 x 40 um stretch of the spine where column 2's channel
meets it, and its ECO stage stopped on a pin without an access point (run
`bht_top_17_grt`). With every net that reaches a scan-enable pin routed again, the ECO
stage's route ran past the pins without access points (run `bht_top_18_eco`), but that
run was stopped by the machine's memory before it ended. The routed top's worst path ran
through the ingress's credit loop, whose counts a pattern of the centre's fence held 100
um from the slot choice; with the centre's counters named one by one, the global-route
stage ends at -4.1 ps (run `bht_top_19_grt`), but the loop now gathers in the crowded
stretch of the spine, and its detailed route left 16,545 router violations, 13,841 of
them there (`runs/bht_top_19_route.png`). The top's global placement diverges and falls
back to an earlier snapshot; with the density penalty growing more slowly
(`max_phi_coef` 1.03) it falls back to a later one, and the hot spot's global-route
overflow went from 869 to 27, with the global-route stage at -7.2 ps, and the detailed
route left 2,585 router violations, against 16,545 (run `bht_top_20_route`,
`runs/bht_top_20_grt_overflow.png`, `runs/bht_top_20_route.png`). Its ECO stage, with the
new hold session at FF alone, ran to its end with 1,373 router violations, and the final
database and GDS were made from it, but its setup fell to -218.4 ps at SS, since the ECO
repair judged the nets it changed on wire-load estimates; no sign-off run has read it. The first run found two faults of the flow, both fixed in
the flow since (the second takes effect at the next placement): the final netlist wrote three constant outputs as aliases of `scan_out[0]`,
and timing repair had merged a branch of the scan enable's tree into one of 140 loads
(3.2 ns of slew). So the top has no clean route, no clean GDS and no passing sign-off
run. Every item that is not met stands in
`signoff/pending` and in the table below.

The RTL is frozen at the content of commit `08182fa`, declared at commit `64f55bb` once
coverage had joined CI (see the plan, section "RTL freeze"). An RTL change now needs a reason from a report, a
review row or a failing test, named in its commit message. Commit `7acca15` changed the slice for
review rows C1, C3, E1 and E2: its counts of waiting status events hold 65,535 instead of
7, and an unreachable claim release is gone. Commits `00470aa` and `7b7ed3e` changed the
top for two failing cases: the divider that makes `axi_clk` now runs through every reset,
so that the AXI4-Lite slave is reset after any power-up (it stopped in reset, and a
divider that powered up stopped gave the slave no edge while both resets were held), and
the TAP captures a copy of the BIST fail flags that holds while its synchronized done
reads 1 (the flags cleared with a core reset two `jtag_tck` edges before done did). The
tests that catch both are `make power-up-sim` and the bench's jtag run. The global-route
and ECO stages now end with a hold repair at FF alone on every endpoint, the captures on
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
| clock slew at the top's registers | at most 60 ps at TT | after the tree, on placement parasitics, no register clock pin over 60 ps (69 before the far sinks got leaf buffers); routed, 180.8 ps on 92 pins in run `bht_top_13_route`, before that change | `bht_top_14_place`, `543d401`; `bht_top_13_route` |
| clock insertion and skew | at most 600 ps (710 for `axi_clk`), skew 100 ps | flat through both levels on the dirty second route, extracted: `clk` 676.0 ps at SS (541.0 ps at TT, 464.3 ps at FF), skew 140.3 ps at SS, 111.9 ps at TT, 95.9 ps at FF; `axi_clk` 642.8 ps at SS; slice tree 190 ps mean at SS | `make clock-insertion` on `bht_top_13_route`, `6e520fc`; `bht_slice_10_signoff` |
| SLVT share | at most 32% per level | slice 0.9%, top 6.4% on its dirty second route | `scripts/slvt_share.tcl` on `bht_slice_16_signoff`; `make slvt-share-top` on `bht_top_13_route` |
| partition utilization | 53% | floorplan sized for 53%, 48.7% of the core at placement | `make check-floorplan` on `bht_slice_16_signoff` |
| top channels | at most 12 um | 12.0 um spine and edges, 9.95 to 10.10 um elsewhere | `bht_top_4_place`; the same floorplan since |
| static IR drop, slice | 0.4% at the analysed load | 0.29% (VDD) and 0.30% (VSS) | `bht_slice_16_signoff`, `fb031ab` |
| static IR drop, top | 2.0% at the analysed load | 1.45% (VDD) and 1.33% (VSS) on the dirty first route; own check at 1.25 times the heavier load 1.89% and 1.87% against 2.5% | `bht_top_12_signoff`, `885a8ab` (ir check); `make ir-scaled` with its power, `f3b75d9` |
| scan chains | eight per level, within 1% | slice 602 to 603 flops, all shift (runs `bht_slice_16_signoff` and `bht_slice_17_signoff`); top 6,468 to 6,469 flops with the slice's chains (`make chain-balance` on the placement of `bht_top_20_route`); the top's chains shifted at 6,441 to 6,442 flops on the netlist of its dirty second route with the slice of run `bht_slice_10_signoff` | `scripts/scan_shift_sim.py`; `make chain-balance`, `917a3f8`; `make scan-shift-top` on `bht_top_13_route` |
| scan wiring | at most 4% of routed signal wiring | slice 9.04% (the chains and the scan enable need at least about 5.0% by spanning-tree bounds); top 6.86% on its dirty second route | `make check-slice-final` on `bht_slice_16_signoff`; `make scan-wiring-top` on `bht_top_13_route` |
| BIST through the TAP on final netlists | March C- passes, a fault is flagged | passes in 3,687 cycles and flags only the faulty SRAM, with the routed slice of `bht_slice_10_signoff` under the netlist of the top's dirty second route | `make bist-final` on `bht_top_13_route` |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS, 28 checks, on a new machine from an empty build, with the bench's new jtag captures (run `bht_slice_17_signoff`, commit `45c15ef`; 27 checks in run `bht_slice_16_signoff`, where the lock check did not apply in the clone that the run read); top SIGNOFF FAIL on its dirty second route: 19 checks pass (every check but `drc` run; routing, lvs, slack, clocks, electrical and structure among the misses, each in `signoff/pending`); on the first route the kit's DRC deck read 62,689 markers in 236 of 1,176 windows | `bht_slice_16_signoff`, `fb031ab`; `bht_top_13_route`; `bht_top_12_signoff`, `885a8ab` (drc) |
| top global route | no overflow | 317 after the stage's first route (1,051 in run `bht_top_19_grt`), 27 of it in the spine where column 2's channel meets it (869 there in run 19); its repair runs in the router's incremental mode, which counts no overflow but warns that congestion remains; setup on global-route parasitics -7.2 ps at SS (TNS -20.2 ps), above the floor of -30 ps for a detailed route; hold +2.1 ps at FF alone on every endpoint (+2.0 ps in the two-corner session, which leaves the captures on `axi_clk` out, as run 19's +2.0 ps did) | `bht_top_20_route`, `917a3f8` |
| top detailed route | no violation | 2,585 router violations after four iterations (51,756, 12,455, 11,750, 2,585), 986 of them in the spine at x = 360 to 440 um and 322 at its west end (16,545 in run `bht_top_19_grt`, 13,841 of them in the spine); after the ECO stage and its hold session at FF alone, 1,373 (1,220 after the main session's sixth iteration) | `bht_top_20_route`, `917a3f8` (route), `2859f16` (ECO stage) |
| core clock, top, routed | 1.111 ns at every corner | final database after the ECO stage, extracted, one mode and corner a session: setup -218.4 ps at SS (TNS -11,715 ps; `chosen_slot[15]` to `req_data[551]`, nets the ECO repair changed on wire-load estimates), +142.1 ps at FF; hold +1.9 ps at FF and +8.4 ps at SS in func, capture and bist, -9.8 ps at FF in shift (`jtag_trst_n` into the TAP; no sign-off run read it). On the detailed route, extracted, one corner a session, before the ECO stage: setup -92.9 ps at SS (TNS -9,665 ps; `lane_valid[1]` to a slot clock gate's enable, 480 ps of wire buffers), hold -9.5 ps at SS and -12.3 ps at FF on every endpoint (mesh request ports into the ingress; one capture on `axi_clk` at -0.2 ps). Run `bht_top_19_grt`: -147.8 ps and -11.4 ps (its hold without the captures on `axi_clk`). On the dirty second route, by the sign-off slack check: setup -138.5 ps at SS, hold -17.9 ps at FF (run `bht_top_13_route`) | `bht_top_20_route`, `2859f16` (final), `917a3f8` (route); `bht_top_19_grt`; `bht_top_13_route` |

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
