# Moab-MUD

Moab-MUD is the uplink multiuser detector of a CDMA base-station receive chip, hardened as one arrayable IHP SG13G2 macro, `moab_mud`. One instance serves 8 asynchronous users on 2 antennas at 3.84 Mcps with length-16 codes and QPSK. Each of its 48 fingers filters one path with the user's code plus an adapted part that is kept orthogonal to the code and updated blind by LMS, a decision-directed channel estimator follows each finger, and a combiner adds the paths by maximal ratio and the antennas by equal gain into 8-bit soft bits. Four MAC lanes, four sample SRAMs and four weight SRAMs carry the work at 140 MHz. The chip places four instances side by side.

![layout](runs/layout.png)

Route 21 (runs/closure_11.rst), the signed-off layout of the RTL at HEAD, 1014 x 4056 um, drawn by the finish stage: the whole die with its units' cells and the eight SRAMs (left) and a routed window at the corner of a weight SRAM with Metal2 to Metal5 (right), supply straps outlined. runs/placement.png colours the units of route 12's placement (route 18's placement is route 13's and was not drawn), each held in its band; the pockets between the sample banks are no fuller than the rest of the north band.

The design is specified in doc/specification.rst and doc/interface.rst, the verification plan is doc/verification.rst, the review of the plan and the later findings are doc/design_review.rst, and doc/integration.rst is for the chip team. Runs and their records are in runs/, listed in runs/runs.rst.

## Targets and results

The figures below are route 21's, the layout of the RTL at HEAD, from `make signoff SIGNOFF_ARGS=--record JOBS=10` at commit 05db736, which gave SIGNOFF PASS from `signoff` (30 checks passed) with every own check in the same command passing, and recorded runs/signoff.csv (runs/signoff.rst, Route 21). `signoff run signoff/moab_mud.toml --release` at the same commit gave SIGNOFF PASS (31 checks): commit 05db736 is release 1.1 (runs/signoff.rst, Release 1.1). `make signoff SIGNOFF_ARGS=--record JOBS=8` at commit 8c8a269, on route 21 built again from an empty build folder, gave SIGNOFF PASS (30 checks) with runs/signoff.csv unchanged (runs/signoff.rst, Route 21 from an empty build folder). Rows without a run of their own are unchanged from earlier records.

| target | limit | measured on route 21 | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner, 5% OCV, 0.25 ns uncertainty | 7.14 ns, no negative slack | +0.035 ns; recovery met | runs/signoff.rst, 05db736 |
| hold at every corner | no negative slack | met in `func` and `shift` at every corner, +0.051 ns at the fast corner | as above |
| flow timing against sign-off | same worst paths, within 2% of the period | the finish stage's +0.035 ns and +0.051 ns equal sign-off's (+0.034878 ns, +0.050678 ns), on the same paths | runs/closure_11.rst |
| soft symbols per 1000 cycles, sustained workload | at least 13.7 | 13.714, no drop, gap flag or error | sign-off `bench`, runs/signoff.rst |
| longest window-to-soft-word latency | none, it shows the scheduling margin | 175 cycles | as above |
| bench runs | 12 at most, under 40 s | 12 runs, about 4.5 s of simulation | runs/mutants.rst |
| coverage, in CI | 90% of lines and branches | 99.6% and 99.2% | runs/signoff.rst |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20; survivors 97 and 107 proved equivalent by `make proofs` | runs/signoff.rst, runs/mutants.rst |
| cells | about 31,000 (estimate); sign-off `size` at most 93,000 logic cells | 119,092 cells at synthesis (sign-off's count), 87,794 logic cells; `size` passes | runs/signoff.rst |
| netlist against RTL, equivalence, crossings, structure, gate simulation | pass | pass (`rtl`: 381 of 38,380 compare points rest on random cycles) | runs/signoff.rst |
| utilization | 53% at RTL freeze | 54.8% at global placement (route 19: 53.4%), in the fixed core | `make floorplan-check`, runs/signoff.rst |
| outline | 4:1, die at most 4,113,700 um2 | 1014.24 x 4055.94 um die (4,113,686 um2), core 994.08 x 4033.26 um | runs/rtl_freeze.rst |
| units in their bands | at most 2% of a unit's cell area outside; pockets between the sample banks no more than 10 points over the rest of the north band | 0.05% at most (control unit); pockets 61.1% against 59.1% | `make band-check BAND_STAGE=final`, runs/signoff.rst |
| clock insertion, skew, sample-port spread | 2.7 ns, 0.6 ns, 0.5 ns at slow and fast | slow: 2.524, 0.412, 0.011 ns; fast: 1.195, 0.240, 0.006 ns | `make clock-report`, runs/signoff.rst |
| routing | no overflow, no violation, no open net | global route no overflow; detailed route 0 violations; `routing` passes (0 of 115,818 nets open) | runs/signoff.rst, runs/closure_11.rst |
| antennas | none | none; `antenna` passes | runs/signoff.rst |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | met, the SRAM pins included (worst SRAM input 0.5635 ns against 0.5952 ns), after the fifth ECO round sized up one SRAM address driver | runs/signoff.rst, runs/closure_11.rst |
| static IR drop | 3% per rail | 0.083% worst rail (0.999 mV), with ideal supplies on the TopMetal1 pins | runs/signoff.rst |
| DRC, LVS | clean, no waiver | both pass; DRC density not checked, the SRAMs are black boxes | runs/signoff.rst |
| Liberty views against the routed macro | within 5% (floors 5 ps, 0.5 fF) | 936 figures a corner, all within; largest 1.78%, 1.99% and 2.05% at slow, typical and fast | `make views-check`, runs/signoff.rst |
| west and east sample pins | every pair at the same height, layer and shape | 37 of 37 pairs | as above |
| abutted pair from the Liberty views | setup and hold met at every corner | setup 3.933 / 5.091 / 5.730 ns, hold 0.977 / 0.566 / 0.339 ns at slow / typical / fast | as above |
| seam of two abutted instances | no DRC marker that only the abutment makes | none: each layer's minimum spacing on 14 layers, and the kit's deck without density on 15 um strips of both edges, alone and together | as above |

## Status

The RTL at HEAD mends five defects of release 1.0 (design review P35 to P39): a user whose fingers end windows n and n + 1 on one event lost symbols, a late finger result could land in the symbol that had just taken over its accumulator, a code change could complete while a window below its first number still waited in a crowded lane, `reg_ack` could rise during a core reset and fall with `reg_req` high, and a register port reset could pulse the payload load enable. Each has a test, in the bench or in `make cdc-reset-test`, that failed on release 1.0's RTL and passes on HEAD's; the bench still has twelve runs, and coverage and mutants pass in CI. The interface and the specification now also state the overflow spacing, the fill count, the `H_INIT` of a restart, the lane waits and large delay moves where they had left a reader to guess.

The mended RTL is signed off on route 21 (runs/closure_11.rst, runs/signoff.rst), which `make` builds. The global placement stage moves each group of repair buffers of no unit that serves one unit with that unit (design review P29), and global route has no overflow (-0.899 ns, TNS -49.2). The fifth ECO round sizes up the driver of any pin over its Liberty slew or load limit on its extraction (design review P40; on route 21 one SRAM address driver, `sg13g2_buf_2` to `sg13g2_buf_4`). It routes in a new session any net with a non-default rule that its open net step leaves open, since the router does not route again in a session a net it has held there as FIXED (design review P41). The finish stage fails on a negative worst setup or hold slack at either corner in either mode, and on any pin over its Liberty slew or load limit. Commit 05db736 is release 1.1: `signoff run --release` there gave SIGNOFF PASS (31 checks, the release bars and `record` among them).

`make` with the flow of commit 8c8a269 built route 21 from an empty build folder in one piece on this machine, at the thread counts of flow/flow.mk: synthesis to the finish stage took 4 h 19 min (runs/closure_12.rst). Each stage logged the figures recorded for route 21, the layout picture came out byte for byte equal, and the views rebuilt from it equal the committed ones. On two other machines, the fifth round of commit eb45a5a stopped with `net52919`, a clock net with the `clock_trunk` rule, open after two rounds of routing it again; this machine's open net step listed no open net there. The fifth round now routes such a net in a new session. `make eco5-case` runs this on route 21's fourth round in two cases (runs/closure_12.rst). One runs the round from its start and takes `net52919`'s wire away after the round's first routing: the open net step logs the line with which the other machines stopped, and the round goes into the new session, which routes the net and writes the round's database; with commit eb45a5a's script the same case stops as those machines did. The other runs the new session alone on the database the first session leaves. Why the machines differ was not traced. A machine with fewer processors than a stage's thread count runs it at fewer threads (openroad takes the count down), but global placement at 2 threads and the route stage and fifth round at 8 built the same databases here as at the flow's counts; the other stages were not run at other counts. The fifth round at HEAD was not run on those machines.

Release 1.0 (commit cff8d71, runs/signoff.rst, Release 1.0) is route 19, of the RTL before the mends above.

Still open, with their causes:

- Spacing to the held trunk wires (design review P33): the detailed router spaces the nets it routes from a wire it holds as FIXED as if the wire had the default width. The fourth ECO round repairs such misses with the trunk wires ROUTED (28 on route 21, 46 on route 19), but the router then rewrites the trunk wires and leaves some trunk nets open, which the open net step routes again (4 on route 21), and the clock arrivals can move (hold -0.018 ns at the fast corner after it on route 19; none lost on route 21). The fifth round routes with the trunk wires held again, so the nets it routes can come too near a trunk wire once more; on route 21 it routed two nets, and `routing` and `drc` pass. Why the router leaves ROUTED trunk nets open, and why it stopped on one in a trial of the fifth round on route 19 (DRT-0206), was not traced.
- Setup is met by 35 ps and hold by 51 ps on route 21 (7 ps and 23 ps on route 19). The worst SRAM input slew is 0.5635 ns against its 0.5952 ns limit; only pins over their limit are repaired.
- The first three ECO rounds also hold the nets with a non-default rule FIXED and end with the same open net step, but without the fifth round's new session: a trunk net that their routing left open would stop them as the fifth round stopped on two other machines (design review P41). On route 21 here their open net steps listed no open net.
- The fifth ECO round's stop on an electrical miss left after its rounds was not seen to fail, since its one miss was cleared in the first round; its reading of the misses was seen to find the miss on route 21's fourth round, and the finish stage's on the route stage's database (`make finish-case`).

The hand-off views (LEF and Liberty at three corners) are committed in views/ from route 21, and sign-off's `rebuilt` check holds them equal to the rebuilt ones.

Other open items and known weaknesses:

- `make -n signoff` runs `signoff run` in full, since the recipe calls `$(MAKE)` and make then runs it even with `-n`; the own checks are only printed.
- The cell count is about 3.8 times the planned 31,000: 119,092 cells at synthesis on route 21 (runs/signoff.rst; runs/trial_synthesis.rst for the sizing).
- Mutant survivors at HEAD are 12, 23, 95, 97, 104 and 107, listed with their reasons in runs/mutants.rst; 97 (on the combiner) and 107 (on the control unit) are proved equivalent by `make proofs`, in CI, and 104 acts only in cycles that the specification leaves free.
- A core reset that falls inside the setup window of the `cfg_clk` edge at which `reg_ack` rises can leave `reg_ack` and `reg_rdata` with different decisions, because the reset clears the return synchronizer at once and `reg_rdata` must change in the cycle in which `reg_ack` rises (design review P38). No test covers it. An acknowledged write is performed again if `rst_n` is low for less than one `clk` cycle, which the interface excludes.
- The tests of the core reset inside an access and of mutant 29 rely on timing inside the design that the bench cannot see (when the request is taken and the done flag set, and two write events one cycle apart). They were checked once with probes that reached inside the design; a later change of latency could make them pass without reaching those cycles.
- The bench matches a soft word to its expected entry by a 4-bit symbol number, looking up to 8 entries ahead, so it could pair a word with the wrong entry.
- The reference model completes a code change at the window end and performs a held second code write then, while the RTL also waits for every pending window below the switch. Above the nominal rate in a crowded lane the two can give a held second write different first symbols; no vector does that.
- At 3 lanes a window can wait longer than one window period. The vectors are generated for 4 lanes only.
- The flow's results differ between machines: on two other machines the fifth ECO round found a clock trunk net open where this machine found none (design review P41). The cause was not traced; the three stages run here at other thread counts gave the same databases. A layout built on another machine may differ from route 21 and from runs/signoff.csv.
- The open net check of the ECO rounds was seen to fail only on route 11's ECO database; no kept case makes it fail in CI, which does not route. It lists only drivers with part of their net extracted, so a net with no wire at all passed it in closure pass 8's trials; the step now adds every signal net without a wire, seen only on those trials' databases.
- The four-state simulation (`make xcheck`) was not run on the mended RTL until its sign-off, so the line that Icarus would not build was found only then; it now runs in `make ci` with its bad-input case.
- The placement stage now builds the `scan_en` tree itself, because the repair's own buffering of that 11,750-pin net did not finish in 2.5 hours with the OpenROAD version on this machine.

## Tools and commands

The sign-off tool is `signoff` (version 1.6), which must be installed on the machine. Only its verdict SIGNOFF PASS signs the design off. The flow also needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`. The seam checks need a Python with the `klayout` module, taken from `$PYTHON_EXE` (or `KLAYOUT_PYTHON=`), and run the kit's DRC script with `python3`.

| command | what it does |
|---|---|
| `make ci` (run by `.ci/run`) | the test command: model unit tests, `make proofs` (the proofs of mutants 107 on the control unit and 97 on the combiner pass and their broken cases fail), `make cdc-reset-test` and `make xcheck` with their bad-input cases, vectors replayed through the model, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and bad-input cases, and `signoff run --early` on the placed database |
| `make vectors` | regenerates tests/cases/ from model/gen_cases.py and replays every case through the model |
| `make bench`, `make mutants` | the testbench alone, or with coverage and mutants |
| `make flow-place`, `make flow-cts`, `make flow-grt` | the flow through placement, clock tree, or global route with its repair (build/flow/) |
| `make flow-route`, `make flow-eco`, `make flow-eco2`, `make flow-eco3`, `make flow-eco4`, `make flow-eco5`, `make layout` | detailed route with its antenna rounds, the first ECO round on extracted parasitics with its open net check, the second ECO round (repair buffers moved onto their lines, drive buffers, hold on the finished routing), the third (sizing and hold on the extraction of the finished routing, hold cells with antenna misses moved to their drivers), the fourth (the routing checked and repaired with the clock trunk wires read with their non-default rule), the fifth (hold and the pins over their Liberty slew or load limits on the extraction of the fourth, with the trunk wires held), and the final database, netlist, GDS and picture; the finish stage fails on a negative worst setup or hold slack at either corner in `func` or `shift`, and on any pin over its Liberty slew or load limit |
| `make views`, `make views-update` | the hand-off views from the final database into build/views/, and the copy of the LEF and Liberty files into views/ |
| `make clock-report`, `make scan-shift`, `make xcheck`, `make band-check`, `make views-check` | the project's own checks: clock insertion, skew and port spread at both corners, the scan-shift simulation through every chain, the four-state simulation after reset, each unit's share outside its band, and the views against the routed macro, the pin match, the abutted pair, and the spacing and the kit's DRC deck across the seam of two abutted instances |
| `make cdc-reset-test`, `make cdc-reset-cases` | the testbench of the register crossing alone, which resets the register port while the core holds a request, with one of two flops seeing the reset late, and its bad inputs, which must fail; both run in `make ci` |
| `make check-cases`, `make clock-cases`, `make scan-cases`, `make xcheck-cases`, `make views-cases`, `make finish-case`, `make eco5-case` | each own check on its bad inputs, which must fail; `finish-case` runs the finish stage on the route stage's database, which must fail with a setup, a hold and a slew line (route 21: -0.681 ns, -0.026 ns, one SRAM address pin at 0.670 ns against 0.595 ns); `eco5-case` runs `eco5-case-round`, the fifth ECO round from its start with `net52919`'s wire taken away after its first detailed routing, in which the round must go into its new session, route the net and write its database (about 65 minutes beside other runs), and `eco5-case-resume`, the new session alone on the database that the first session leaves, which must do the same (about 45 minutes); not in CI |
| `make signoff` | rebuilds the layout and the views, then runs every check of `signoff` and the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
