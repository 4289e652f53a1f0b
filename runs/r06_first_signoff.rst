First sign-off of the routed layout
===================================

Run: ``signoff run signoff/prach_combiner.toml --only timing,layout`` and
``--only decks`` on run 5's final database and GDS (RTL of commit 4281878,
flow of commit 53f81e5). The function and logic groups were not run: the
routed netlist is older than the RTL of commit 7de6871, so equivalence and
the RTL comparison would only show that difference. Both runs took about 27
minutes.

==============  ======  ==========================================================
Check           Result  Figure or cause
==============  ======  ==========================================================
placement       pass    utilization 56.0%
macros          pass
grid            pass
routing         pass    600,322 um of signal wire, none on M1, M8 or M9
antenna         pass    the kit has no antenna rules
power           pass    96.1 mW on the workload run, 49.0 mW of it in the SRAMs
ir              pass    0.92% (6.4 mV), against 3%
corners         pass
parasitics      pass
sdc             pass
constrained     pass
exceptions      pass
drc             pass    68 of 336 windows, no marker outside the stock rules
lvs             pass    SRAMs as black boxes with their LEF pins
slack           open    setup -9.3 ps at SS (2 endpoints), hold -5.4 ps at FF (4)
clocks          open    clock slew 87.5 ps at TT on lane B's capture flops (limit 60)
electrical      open    76 pins over 320 ps of slew at SS, worst 369.5 ps
==============  ======  ==========================================================

The tool's lines for the three open checks::

   fail setup/func/SS: -0.009253 ns (at least 0), g_pipe[0].u_rotate.s1_near[2]$_SDFF_PP0_/QN to g_pipe[0].u_rotate.s2_near_value[8]$_SDFF_PN0_/D; 2 of 20891 endpoints miss
   fail hold/func/FF: -0.005449 ns (at least 0), g_parser[1].u_parser.state[2]$_DFF_P_/QN to u_accumulator.g_bank[1].u_bank_unit.addend_i[5]$_DFFE_PP_/SI; 4 of 20891 endpoints miss
   fail slew/func/TT: 87.529 ps (at most 60), rxb_pair[11]$_DFF_P_/CLK; 44 of 10150 pins over
   fail slew/func/SS: 76 pins over; worst _146763_/A2 0.3695 ns (at most 0.32)

The setup miss is the sine table lookup of pipe 0 and the hold misses are
scan hops into bank units 1 and 2, each a few picoseconds. They go to the
scripted ECO stage (``make eco``: repair_design, setup and hold repair at
both corners, incremental global route, detailed route of the touched nets,
fill). The clock slew comes from the single buffer that drives lane B's 38
capture flops, which the placer spread into the spine of the macro field
(see ``images/r05_final.png``). A region for the capture flops at their
pins is the fix, and it needs a new placement.

The project's own scripts on the same database: the lane report passes at
both corners on the extracted parasitics (worst setup 91.9 ps and hold
28.5 ps at SS, 108.8 ps and 70.0 ps at FF), and the scan shift simulation of
the routed netlist passes on all eight chains (2,352 shift cycles, no
mismatch, no unknown bit).
