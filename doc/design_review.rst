..
   ===========================================================================
   design_review.rst : review findings against the plan and their state
   ===========================================================================

#########################
Lychee-ORX design review
#########################

The plan was reviewed against the requirements before any RTL was written.
The reviews worked concrete cases through the plan and recomputed its
budgets. Nothing was simulated or laid out for a finding. The table below
keeps each failing case, its severity, the fix, and the test or run that
covers it with its state. A state of "passing" means that the covering test
or run passed in the release run release-03 (runs/release-03.rst). A state
of "open" means that the fix is not in place yet or that its test or run did
not pass. A state of "fixed" marks a fault of a document that the document
now corrects. A state of "not yet run" marks a test or run of the
coefficient freeze change (section 5) that has not run yet.

The fix that the plan first gave for DR-6 was wrong. A logically exclusive
group between obs_w and obs_n cuts every path between them, ``-allow_paths``
or not, and both clocks run at the mux inputs, so the enable chains' cross
paths are real crossings. The two receiver clocks now stand in no group, and
both cross paths are bounded. The exclusive group joins the generated rate
clocks cap_w and cap_n behind the mux (specification 8.4, run route-03).
The second fix was also wrong. Each mode's case analysis held a clock pin of
the mux, so the deselected rate clock reached no register and the group
matched no path (runs release-01 and release-02). The third review below
found the cause. The select is now held after its synchronisers, both rate
clocks reach the capture registers, and the group separates them (run
route-07).

The units of the plan gained one, ``orx_sequencer``, which holds the
scheduling apart from the data units. It adds no interface at the ports and
was checked by the same bench runs.

1. Findings of the first review
===============================

The first review's findings and their state are listed in the following
table.

===== ================================================ ======== ================================================== ============================== ========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ========
DR-1  Error slots without an observation (d = 20,      serious  Aligner reports the valid window; terms and error  bench runs lag_pos, lag_neg    passing 
      8 taps) are folded; a negative d overwrites y             zeroed outside it; write order by the sign of d
      before it is read                                         (specification 3.3, 4.2)
DR-2  Running sums wrap after hours and never forget;  serious  Saturating leaky fold with k; sticky flag; sums     bench runs saturation, clear   passing 
      sums start random                                         cleared after reset and on a rate change
                                                                (5.3, 1.3)
DR-3  Throughput left out alignment                    serious  Other set is filled and aligned during the Gram    bench run workload,            passing 
                                                                passes; fold_cycles defined (1.2)                  FIGURE fold_cycles
DR-4  Reset cuts a capture pulse and strands the       serious  Enables reset synchronously on their own falling   bench run rate_switch;         passing 
      capture clock on a dead input                             edges; chain of CAP_RATE starts after reset (8.1)   capture-domain simulation
DR-5  FIFO write pointer needs a capture edge to       serious  Pointers and their synchronisers reset             bench run cap_reset            passing 
      reset                                                     asynchronously (8.2)
DR-6  Exclusive group matched no path, or cut the      serious  Select held after its synchronisers; rate clocks   sign-off sdc, constrained,     passing 
      crossing bounds                                           cap_w, cap_n exclusive behind the mux; obs_w,      exceptions; make clock_reach
                                                                obs_n in no group, cross paths bounded (8.4)
DR-7  Macro rows did not fit the core                  serious  Capture macros as three facing pairs on the south  first floorplan and global     passing 
                                                                edge; sums macros at the north-east corner (10)    route
DR-8  Core clock tree above 350 ps in LVT              serious  SLVT tree on M5 and M6 with a double-width rule;   own clock report per domain    passing 
                                                                one ICG level (9.3)
DR-9  RTL frozen with paths that cannot close          serious  Trial bar of -5% at placement; freeze after the    placed timing, then routed     passing 
                                                                first routed timing                                 timing before the freeze
DR-L1 Shortest capture pulse at the duty bound         lesser   Duty cycle bounded at 49.2% to 50.8% (8.1)         capture-domain simulation      passing 
DR-L2 A muted band zeroes diagonal entries             lesser   Floor on the scaled diagonal (6)                   model test and bench case      passing 
DR-L3 Next capture before the coefficients are         lesser   A band's next capture waits for acceptance (1.1)   bench run backpressure         passing 
      accepted
DR-L4 No falling-edge flop with asynchronous reset     lesser   Chains cleared synchronously on their own edge     bench run rate_switch          passing 
DR-L5 Core sized without scan flops                    lesser   Core sized from the scan-swapped netlist (10)      floorplan utilisation report   passing 
===== ================================================ ======== ================================================== ============================== ========

2. Findings of the second review
================================

The second review's cases and their state are listed in the following table.

===== ================================================ ======== ================================================== ============================== ========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ========
R2-1  Running correlation sums apply a correction      serious  Solver subtracts R*D from the correlation sums     model test; bench run          passing 
      again after it has been made (k = 4: a second             before the next fold; the port carries increments  workload (coefficients after
      solve sends 0.48c with nothing left to correct)           (specification 6.1, step 4)                        an exact update)
R2-2  Nothing separates one transmit chain's sums and  serious  CTRL.CLEAR cancels all work and clears both bands' bench run clear                passing 
      coefficients from the next chain's                        sums and stored increments (1.3)
R2-3  A rate change clears the sums but leaves         serious  A rate change cancels capture, alignment, Gram     bench runs clear, rate_switch  passing 
      old-rate captures in process; a flushed band              and solve of both bands, ends a fold in progress,
      never gets coefficients and stops for good                clears the sums and requests both bands afresh
                                                                (1.3)
R2-4  Case analysis on both gating pins removes the    serious  No clock pin of the mux is held: the select is     sign-off slack (gating) in     passing
      clock-gating checks that keep the mux                     held after its synchronisers, and both AND gates   wide and narrow
      glitch-free                                               are timed (8.4)
R2-5  No order between the block's rate switch and     serious  Software sequence: RUN = 0, wait CAP_IDLE, switch  bench run rate_switch          passing 
      the receivers'; samples stored twice or skipped           receivers and CAP_RATE, wait for the enables,
                                                                RUN = 1 (1.4)
R2-6  Reset stops the capture clock before it clears   serious  rx_cap_req resets asynchronously from the          bench run cap_reset            passing
      rx_cap_req                                                capture domain's synchroniser (8.2)
===== ================================================ ======== ================================================== ============================== ========

3. Findings of the third review
===============================

The third review read the revised modes against the requirements, the
constraints of release 1.0 and sign-off's timing rules. Nothing was run for
a finding. Its cases and their state are listed in the following table.

===== ================================================ ======== ================================================== ============================== ========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ========
R3-1  The exclusive group of cap_w and cap_n matched   serious  Select held after its synchronisers, at each       sign-off sdc, constrained,     passing 
      no path: the case analysis held a clock pin of            chain's enable logic; both rate clocks reach the   exceptions, slack, clocks;
      the mux (AND enable, then OR input), so the               capture registers and the group separates them     runs route-07, release-03
      deselected rate clock reached no register                 (8.4)
R3-2  Held ahead of the synchronisers, CAP_RATE        serious  Select held at kit buffers after the second        sign-off crossings,            passing 
      reaches neither first select stage: its                   select stage, which keep the pin's name and        exceptions; make clock_reach
      crossing entry and six bounds into obs_w and              polarity (8.4)                                     and its fail-once run
      obs_n match nothing
R3-3  With both rate clocks at the port registers,     serious  In each functional mode the receiver clock and     sign-off slack, constrained,   passing 
      narrow mode times its inputs into cap_w                   the other rate clock are logically exclusive,      clocks (port skew) in wide
      (-0.5 ns) and its outputs from cap_w (-1.2 ns)            both directions, by clock (8.4)                    and narrow
R3-L1 The case pin could lose its name or polarity     lesser   Kit buffer at each select input; the clock reach   make clock_reach_fail_once     passing 
      in synthesis                                              report reads the value at each enable input
R3-L2 The tree builder had cap_n out of its view       lesser   One tree trial with both rate clocks: the capture  clock tree measure, run        passing 
                                                                tree from either pin within 1.2 ps at SS           route-07
===== ================================================ ======== ================================================== ============================== ========

4. Findings of the review of release 1.1
========================================

The review of release 1.1 read its documents and run records. Its findings
are lesser, and they are listed in the following table.

===== ================================================ ======== ================================================== ============================== ========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ========
R4-1  The specification's opening gave four complex    lesser   The opening gives ``LANES`` lanes, two in this     specification, opening         fixed
      MAC lanes, and the design has LANES = 2                   design, as section 7 does
R4-2  Run record mutants-03 named folders of the       lesser   The probe of the rate mux with a stopped receiver  tests/rate_mux_stop, by        fixed
      machine and a probe that is not in the                    clock is the test tests/rate_mux_stop; the other   ``make rate_mux_stop`` and
      repository, so its finding cannot be rerun                probe and the module proofs are stated as run      its fail-once target
                                                                once and not kept
R4-3  Synthesis without the receiver port's group met  lesser   Cause read from four syntheses: any cut between    four syntheses in the tool     fixed
      core_clk by +167 ps, and with it missed by                obs_w and cap_n makes the synthesis estimate time  notes (tools/README.rst);
      183 ps, though the group cuts only receiver port          the FIFO pointer crossing against clock edges,     specification, section on the
      paths (obs_w into cap_n, cap_n to the outputs)            not its bound; a fault of synthesis, stated        receiver port
                                                                where synthesis drops the group
===== ================================================ ======== ================================================== ============================== ========

5. Review of the coefficient freeze
===================================

The first change after release 1.1 gives ``SWEEPS = 0`` a meaning of its
own. It freezes adaptation while captures go on (specification 6.2 and 13,
interface specification 4.4 and 4.5). Release 1.2 made the change as an
ECO. The review read the revised plan against the requirements, the
released specification and interface, and the solver, sequencer and ring
RTL. Nothing was run for a finding. The covering tests and runs are those
of the change's own sign-off in the work tree (run eco-01) and of the clean
release run (run release-04), and the states are those of release 1.2
(commit b9b5798). The cases and their state are listed in the following
table.

===== ================================================ ======== ================================================== ============================== ===========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ===========
E-1   Entering a freeze, software cannot tell when it  serious  Entry sequence: write 0, keep accepting            bench run freeze, cases of a   passing
      takes effect. Band 0's solve starts with                  increments, and the freeze is in effect once both  write during a solve and of
      SWEEPS = 4 and 0 is written 100 cycles later,             FOLDS counters have moved past values read 24 or   entry with coef_ready low
      yet band 0's 16 increments reach the port about           more ring cycles after the write (interface 4.5)
      4,400 cycles later. With coef_ready held low the
      solver stays in its transfer, band 1's frozen
      solve never starts and captures stop
E-2   Leaving a freeze, the first solve corrects an    serious  Exit after an actuator change: CLEAR while still   bench run freeze, exit by      passing
      error that is gone. With FORGET_K = 4 the                 frozen, wait for CLEAR_BUSY = 0, then write        CLEAR and by SWEEPS alone
      frozen correlation grows to about 16 captures'            SWEEPS (interface 4.5)
      worth, and after a calibration SWEEPS = 4
      applies about 16 normal steps at once
E-3   The ECO's goals would count fill. The released   serious  Start from the final, filled database. Remove      change's sign-off, frozen and  passing
      layout is filled to the last site, so each gate           only the filler on the gates' sites and refill     goals checks (runs eco-01,
      displaces filler and refill adds cells, and a             only those gaps. Goals derived before the first    release-04)
      start from the unfilled database compares with            run from gates, fill and nets with a stated
      a layout that was never handed off                        allowance (specification 13). Sign-off's frozen
                                                                comparison leaves fill out, so no except entry
E-4   CI would not check the patched design. A         serious  CI runs the change's lock, design, bench,          CI in a clean clone, 785 s     passing
      landing drops the coverage of the frozen start,           coverage and mutants on the patched copy, in       (run eco-01)
      or a mutant of the zero decode survives, and CI           place of the release's coverage and mutants
      passes on the change's bench alone. A second
      full mutant set would overrun 20 minutes
E-L1  The sums keep the error correlation only as the  lesser   Stated with the exit sequence (interface 4.5)      bench run freeze, exit by      passing
      forgetting shift allows                                                                                      SWEEPS alone
E-L2  A reset ends a freeze (SWEEPS resets to 4),      lesser   Stated (interface 4.4, specification 6.2)          bench run freeze, reset during passing
      which was not specified                                                                                      a freeze
E-L3  The ECO stage could lose the 8 ps hold margin    lesser   The stage checks setup and the margin in every     change's sign-off, slack       passing
                                                                mode and corner and stops on a miss (release
                                                                1.2's specification, 13.5)
E-L4  The hand-off views could be those of release     lesser   Views rebuilt from the ECO layout and checked      hand-off views of the ECO      passing
      1.1                                                       against the change's own slacks, LEF equal to      layout
                                                                release 1.1's (release 1.2's specification,
                                                                13.6)
E-L5  sweeps_latched cannot hold 0                     lesser   The freeze is decoded from cfg_sweeps at solve     bench run freeze; change's     passing
                                                                start (specification 6.2)                          sign-off, equiv and rtl
E-L6  The interface must say which release each        lesser   The SWEEPS row and sections 3, 4.4 and 4.5 name    interface specification        fixed
      changed row applies to                                    the release
===== ================================================ ======== ================================================== ============================== ===========

In release 1.2 the testbench change was a patch in eco/, and one bench
run, freeze, held the change's cases: freeze from the first solve, SWEEPS
written to 0 during a solve and back, entry with coef_ready held low, exit
by CLEAR and by SWEEPS alone, CLEAR and a rate change during a frozen run,
a reset during a freeze, the set freed and the next capture of that band
requested, and no increment while frozen. The workload run keeps the
default SWEEPS, so its throughput figure is that of adaptation. Coverage and
mutants ran on the patched design, and the gate-level runs on the ECO
netlist, all in the change's own sign-off. The change's configuration
included the locked limits unchanged and passed sign-off's lock check. The
bench run freeze, coverage (99.61% of lines, 98.85% of branches) and
mutants (27 of 30, 15 of 20) passed in the change's sign-off, and the
gate-level runs on the ECO netlist as well (run eco-01).

Release 1.3 builds the freeze from its sources. The bench run freeze and
case freeze are part of tb/ and tests/cases/, and CI runs lock, design,
bench, coverage and mutants on the sources, which keeps the intent of E-4
with no copy. The decode of SWEEPS = 0 into sweeps_latched was removed, so
sweeps_latched now takes 0 at a frozen start and is not read (E-L5). The
ECO stage, its configuration and its fail-once tests (``make
eco_fail_once`` on the spoilt inputs of tests/eco), which cover E-3, E-L3
and E-L4, are in commit b9b5798 and not in the current tree. No sign-off
or CI run of release 1.3 is recorded yet, so the states above are release
1.2's.

6. Review of the power recovery
===============================

The second change after release 1.2 gates the clocks of the SRAM macros and
of the register banks that load rarely (specification 14). The review read
the plan of the change against the requirements and the rest of the plan,
and worked a gated macro access, the fold's read-modify-write, the sums
clear, the aligner's write-back, a core reset alone, scan shift and capture,
and the gating and macro hold checks through it without a fault. It found
the cases of the following table. The states are those of the whole
sign-off of the gated layout in the work tree (run gating-01) and of the
clean release run (run release-05).

===== ================================================ ======== ================================================== ============================== ===========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ===========
P-1   The power figure counts every macro twice, and a serious  The figure judged is power_mw less the 28.0 mW     goal core_power_mw of the      passing
      target on it is met by the wrong term. Of                 estimate (core_power_mw), counted once and marked  sign-off configuration (19.265
      release 1.2's 63.74 mW, 28.0 mW are the IR                as an estimate. The bar is 25% below the baseline, mW, at most 20.87), runs
      estimates of the macros, added to their own               and the goal is the planned figure, set before the gating-01 and release-05
      Liberty power of 20.47 mW. A 15% cut needs 9.74           first layout (specification 14.1 and 14.4).
      mW, which registers and clock trees (10.92 mW)            power_mw is reported beside it
      cannot give
P-2   Part of the saving would come from the bench's   serious  The baseline is release 1.2's figure less the      make power_baseline on run     passing
      macro noise. Every idle macro edge makes the              power of that activity, taken from release 1.2's   release-04 (specification
      bench's model drive rd_out, so up to 640 bits             instance power and stated (0.018 mW, baseline      14.1)
      toggle into the read registers' muxes, and a              35.723 mW)
      gated macro never draws that power
P-3   A macro gate stuck open passes every bench run.  serious  The gate's enable is the wrapper's request_ce      make macro_clock (RTL) and     passing
      With its enable tied to 1 the macro is clocked            register itself. A test of the project's own       macro_clock_netlist (routed
      every cycle, as in release 1.2                            watches every macro clock pin through the workload netlist), both fail-once
                                                                and fails on an edge without ce_in. The testbench  targets, the core_power_mw
                                                                is locked, so the test stands outside it           goal (run macro-clock-01)
P-4   Synthesis clock gating without a scope nests     serious  Inferred gates only on the banks of specification  clock_gates.py in the          passing
      gates and reaches the capture tree. A trial               14.3, on the ungated core clock, one level. The    floorplan holder (CI) and the
      without a scope put 436 gates behind unit gates           capture and ring domains, synchronisers and        layout measures, the clock
                                                                crossings are left out. The table of gates by unit tree measures of make measures
                                                                is specification 14.5
P-5   Keeping the outline can move the starting        lesser   Starting utilisation computed on the gated netlist floorplan_size.py (floorplan   passing
      utilisation off 54%, since gating removes a hold          before the LEF is promised: 53.53% on release      holder), LEF compared with
      gate in front of each gated bit                           1.2's die, within 54% and 1.0 point                release 1.2's
===== ================================================ ======== ================================================== ============================== ===========

The trial of P-4 was a synthesis of release 1.3's RTL with clock gating on
every core bank of 4 bits or more and no scope. It gave 557 gates for 3,232
bits, 436 of them behind the unit gates of the solver, aligner and basis
generator, and split each 64-bit read register over 11 gates. The scope of ``tools/synth.tcl``
names the banks and allows up to 128 bits a gate, which gave 10 gates for
701 bits. The watch of P-3 was seen to fail on a copy of the RTL whose
256x64 wrapper holds its macro gate open: the testbench still passed, and
the watch counted 2,135,508 edges without ``ce_in`` on the six 256x64
macros. On the routed netlist it found no such edge, and a copy of that
netlist with one gate's enable tied high failed with 353,756 edges (run
macro-clock-01). Both watches count the same enabled edges since run
review-13-01, which lists apart the one edge per macro that the netlist's
start state opens before the first reset release.

7. Review of the 1 GHz speed grade
==================================

The third change after release 1.3 signs off the one layout at two core
clock grades, 900 MHz and 1 GHz (specification 15). The review read the
plan of the change and the draft limits of the fast grade against the
requirements and release 1.3's specification, constraints, sign-off
configuration and flow, and found the cases of the following table. The
states are those of the whole sign-off of both configurations in the work
tree (run grade-01) and of the clean release run (run release-06).

===== ================================================ ======== ================================================== ============================== ===========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ===========
S-1   The outline has about 4% of cell area to spare,  serious  The die, core, pins and macro placement are        floorplan_size.py on every     passing
      and the planned order of fixes spends it first.           release 1.3's, fixed in the floorplan stage. Fixes synthesis (CI and sign-off),
      At 4.1% more cell area the derived core grows by          go placement, Vt swap, sizing, synthesis mapping,  LEF compared with release
      one 2.16 um step, past both die-area goals                retiming, and the area budget is 55.0% starting    1.3's (run handoff-05), run
                                                                utilisation (specification 15.2, 15.3)             trial-01
S-2   The fast grade's power goal leaves out the       serious  The fast grade's planned figure is release 1.3's   goals core_power_mw of both    passing
      closure's own cost and cannot be raised                   by group scaled to 1 GHz, plus the trial's cost at configurations (make
                                                                the tree stage and a 1% allowance, set as the goal power_plan, runs trial-01 and
                                                                before the first routed layout (commit 3a0953d).   grade-01)
                                                                The standard grade keeps 20.87 mW
S-3   RTL retiming against a locked bench with one     serious  Coverage and mutants of both grades on release     coverage and mutants of both   passing
      mutant of margin                                          1.3's RTL first. Retiming only where both still    configurations (runs
                                                                pass. It was not needed, since sizing and Vt swap  mutants-04 and release-06)
                                                                closed the fast grade
S-4   Hand-off views for one grade only                lesser   One LEF, and SDC and Liberty views per grade, each make handoff (run handoff-05)  passing
                                                                checked against its own grade's sign-off
S-5   Own tests and CI stay at 900 MHz                 lesser   The period-dependent own checks run at both        make test, make own_checks     passing
                                                                grades. CI checks both configurations' lock,       (runs grade-01 and
                                                                design and bench, the fast grade's constraints at  release-06)
                                                                placement and equivalence
S-6   The gap was misstated as the period less the     lesser   The plan states about 1.037 ns against 0.970 ns,   specification 15.2, run        fixed
      slack                                                     67 ps short                                        trial-01
===== ================================================ ======== ================================================== ============================== ===========

The trial of S-1 and S-3 placed release 1.3's netlist under the fast
grade's constraints. Sizing and Vt swap by the flow's repair closed it at
the tree stage (+19.0 ps), with 5.6% SLVT cells and 393 fewer cells than
release 1.3's at the same stage, so neither synthesis mapping nor RTL
retiming was used and the netlist stays release 1.3's, at 53.53% starting
utilisation. Coverage and mutants of both grades equal release 1.3's (27 of
30, 15 of 20 in control logic).

8. Review of the four-lane derivative
=====================================

The fourth change after release 1.4 builds the same block with four Gram
lanes as a second layout, ``lychee_orx_l4`` (specification 16). The review
read the plan of the change and the draft limits of the derivative against
the requirements and release 1.4's specification, RTL, flow, constraints,
configurations and run records. It worked the sustained workload at four
lanes, the fold of four lanes on the sums macro's one port, the operand
slots of the late passes, the register widths, the bench's lane inference,
rate switch, clear, reset, scan and freeze without a fault, and found the
cases of the following table. The states are those of the derivative's
trial (runs l4-trial-01 and l4-function-01) and of CI on the commit that
lands it.

===== ================================================ ======== ================================================== ============================== ===========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ===========
L-1   The design description's defines cannot set      serious  The top's LANES defaults to the macro ORX_LANES    the four-lane bench (FIGURE    passing
      LANES: the top read no macro, so a four-lane              (2 unless defined), which design_l4.json sets to   lanes 4), the own simulations'
      description still built two lanes, and a                  4. Synthesis, the proof and the own simulations    lane check (make
      four-lane synthesis alone would be proved                 take the define from the description. Release      lane_defines_fail_once), the
      against two-lane RTL                                      1.4's rebuilt netlists and DEF are compared with   two-lane rebuild (run
                                                                run release-06's                                   l4-trial-01)
L-2   The derivative's die area was left out of the    serious  The work is split: the trial derives the die, and  the trial's floorplan record   open
      locked limits, so a later netlist could move              its area joins the locked limits within +-0.5%     (run l4-trial-01), then the
      the die with every check passing                          before the first routed layout                     lock
L-3   The outline rule can pin a die with almost no    serious  The height step and the width within the aspect    floorplan_size.py with the     passing
      area left for closure (54.77% at one step)                window put the trial at 53.0 to 54.0%, nearest     budget on every synthesis
                                                                53.5%; the area budget up to 55.0% is stated in    (CI, make l4_hold_floorplan)
                                                                um2 (12,089 um2) and held on every synthesis
L-4   CI left out the derivative's flow, early check,  serious  CI checks the derivative as it checks the          make test (run l4-trial-01,    passing
      proof, coverage and mutants                               released block, beside it                          section 8)
L-5   The draft cell ceiling was loose (160,000,       lesser   cells = 100,000, twice the requirements' estimate  the locked limits              fixed
      barring at 240,000)
L-6   The outline example was a 3:2 core, not a 3:2    lesser   The floorplan stage holds the die's aspect to 1.49 the goal die_aspect, the       fixed
      die                                                       to 1.51 (1.5056 derived)                           floorplan record
L-7   Macro activity does not double                   lesser   The planned power derives each group from its      make power_plan_l4 (run        passing
                                                                measured activity in the four-lane workload        l4-trial-01)
===== ================================================ ======== ================================================== ============================== ===========

The derivative's own checks found one more weak place in the locked
testbench. Mutant 97 of the four-lane draw makes the Gram engine's column
search match a stale slot, so that after an abort in certain passes the
next run folds a wrong entry. No run of the locked bench aborts there, so
the project's own test ``make gram_plan`` checks every entry after an abort
in each pass, at both lane counts, and kills it.

The review of the derivative's trial read its run records (l4-trial-01
and l4-function-01) against the requirements and the plan of the routed
layout, and found the cases of the following table. The states are those
of the derivative's routed layout (run l4-route-01) and its release run.

===== ================================================ ======== ================================================== ============================== ===========
id    failing case                                     severity fix                                                covered by                     state
===== ================================================ ======== ================================================== ============================== ===========
L-8   The core tree in shift mode was 20 ps from its   serious  Measure on extracted parasitics at SS, and shorten the clock tree measure on the  passing
      limit on placement parasitics (329.6 ps against           the path from the pin to the test mux and the root routed layout (make
      350 ps)                                                   where less than 10 ps remains. The routed layout   l4_clock_trees, run
                                                                reads 302.8 ps at SS, so the path was left as it   l4-route-01)
                                                                is. The Vt recovery keeps the clock network's
                                                                flavour
L-9   The planned power goal was already under the     serious  Recovery at its causes before the routed layout:   sign-off's goal core_power_mw  passing
      tree-stage estimate times release 1.4's ratio             the Vt recovery, the two hold-buffer fixes and the (run l4-route-01 and the
      (24.72 mW against 24.70 mW)                               parasitics correction. The goal was not raised.    release run)
                                                                The routed layout reads 24.302 mW
L-10  SLVT was three times release 1.4's share (10.6%  serious  A Vt recovery step ahead of the hold repair swaps  make l4_layout_measures, make  passing
      placed)                                                   SLVT cells to LVT wherever setup at SS keeps a     l4_vt_recovery_power (run
                                                                floor of 15 ps, and puts back those on a path      l4-route-01)
                                                                under it: 7,853 to 2,600 cells, 0.172 mW less
L-11  A congestion spot north of the first capture     serious  Read the detailed route's violations and the read  the detailed route's report,   passing
      pair's channel could leave shorts or detours on           buses' routed length against their half-perimeter. make l4_bus_detour (run
      64-bit macro buses                                        Neither showed, so the floorplan was not changed   l4-route-01)
L-12  The stated parasitics correction was not built   serious  The hold repair and the final stage of the         make l4_hold_difference, and   passing
                                                                derivative extract the routed DEF with sign-off's  sign-off's hold in every mode
                                                                extractor and read it ahead of the constraints,    and corner (run l4-route-01)
                                                                with the 8 ps margin. The difference near the
                                                                margin is 0.2 ps at most
L-13  The receiver inputs' 50 ps shift-mode hold is a  lesser   The derivative's hand-off SDC and integration      the derivative's hand-off      passing
      new requirement on the chip                               notes state it, and its SDC check reads it         checks and their fail-once run
                                                                                                                   (run handoff-06)
===== ================================================ ======== ================================================== ============================== ===========