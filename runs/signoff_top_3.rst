Top sign-off 3
==============

Superseded by run record Release 2. The top of this run was synthesized on
slice views older than the final slice's, so the committed files no longer
make it (run record Top clean rebuild 1); its figures and the measurements
below describe that top, not the released one.

``signoff run signoff/ambr_top.toml -j 8 --record``, both modes, on the
layout of run record Top budget repair 1 (Top route 3 with the budget repair
of commit 524b2a5, the flow variant ``budget``) and the views of the frozen
slice, after Slice sign-off 4. Benches of commit 524b2a5. It took 68
minutes on the shared machine, 62 of them in drc.

Verdict::

  SIGNOFF PASS ambr_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

With the budget repair, every project measurement of the frozen design
passes too (below), so the frozen design passes sign-off at both levels as
the requirements define it. ``levels`` passes on the slice's whole run
(Slice sign-off 4).

================================ ========================== ==========================
Figure                           Top sign-off 2             Top sign-off 3
================================ ========================== ==========================
layout                           Top route 3                Top route 3 with Top
                                                            budget repair 1
setup slack, func SS             +154.1 ps                  +141.7 ps
hold slack, SS / FF              +22.9 / +3.3 ps            +22.9 / +3.4 ps
clk / axi_clk mean arrival, SS   416.6 / 415.1 ps           416.7 / 415.3 ps
clk / axi_clk mean arrival, FF   258.0 / 248.9 ps           258.1 / 249.2 ps
clock skew, port skew            35.3 ps, 24.2 ps           35.1 ps, 24.0 ps
placed cells                     22,017                     22,017 (99 resized)
wire length                      406,575 um                 406,712 um
IR drop, top alone               2.24% (15.7 mV)            2.24% (15.7 mV)
power                            514.9 mW                   514.9 mW
mutants, all / control           27 of 30 / 16 of 20        27 of 30 / 16 of 20
drc markers beyond stock rules   0                          0
slice port paths over budget, SS 9 of 1,448                 0 of 1,448
================================ ========================== ==========================

Lines from the report::

  PASS  slack        36 of 36 items passed, 93 s
  PASS  ir           2 of 2 items passed, 635 s
  PASS  lvs          7 of 7 items passed, 714 s
  PASS  mutants      2 of 2 items passed, 3059 s
  PASS  drc          3 of 3 items passed, 3717 s
        note: the deck ran on 286 of the die's 1426 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=514.93 period_ns=1.111 setup_slack_ns=0.14167 hold_slack_ns=0.00344

The worst setup end moved: ``column_valid_q`` of column 0 to the egress
skid buffer, +141.7 ps, a path inside the top that the resized cells load
(+154.1 ps on Top route 3). The worst hold end stays ``pb_in[111]`` to its
first stage, +3.4 ps at FF.

The project's measurements on this run and Slice sign-off 4 (``make
measure``, logs in ``build/measure``): flat timing passes in both modes at
SS and FF (setup +49.7 ps at SS, hold +22.9 ps at SS and +3.4 ps at FF,
every net annotated); the port budget passes at SS and FF, with no slice
port path over (9 on Top sign-off 2); IR drop with both levels added is
2.81% at worst (u_slice2 VDD, 15.7 mV of the top and 4.0 mV of the slice);
the slices' registers lie -12.8 to -1.4 ps from the top's mean at SS; 10
channels, none over 12 um, and at most 472 nets on a spine cut of 689
tracks; no SLVT cell at either level; the scan flush passes at both
levels::

  budget_check: func_SS: 0 port paths over their share: pass
  budget_check: func_FF: 0 port paths over their share: pass
  measure_ir: 0 slice rails over 3.0%: pass
  measure-clock: pass
  measure-flat: pass
  SCAN PASS: 4 chains, 7565 flops
  SCAN PASS: 16 chains, 64804 flops

The drc deck ran on 286 of 1,426 windows, as sign-off draws them.
