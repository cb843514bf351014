Top sign-off 2
==============

Superseded by run record Release 2: this top is an earlier layout that
the committed files no longer make.

``signoff run signoff/ambr_top.toml -j 8 --record``, both modes, on the
layout of run record Top route 3 (flow of commit 57c639d, five threads, on
the netlist of the frozen RTL of commit 6ff51b2) and the views of the frozen
slice, after Slice sign-off 4 had passed. It took 72 minutes on the shared
machine, 68 of them in drc.

Verdict::

  SIGNOFF PASS ambr_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

This is the top's first SIGNOFF PASS, and with Slice sign-off 4 the frozen
design passes sign-off at both levels. ``levels`` passes on the slice's
whole run. The layout differs from that of Top sign-off 1 by the hold repair
on extracted wires only, axi_clk's trunk and the buffers ahead of the
pass-through first stages (run record Top route 3).

================================ ========================== ==========================
Figure                           Top sign-off 1, fourth run Top sign-off 2
================================ ========================== ==========================
setup slack, func SS             +53.9 ps                   +154.1 ps
hold slack, SS / FF              +27.9 / +7.2 ps            +22.9 / +3.3 ps
clk / axi_clk mean arrival, FF   281.5 / 249.0 ps           258.0 / 248.9 ps
clock skew, port skew            20.3 ps, 15.0 ps           35.3 ps, 24.2 ps
placed cells                     25,092                     22,017
wire length                      439,033 um                 406,575 um
IR drop, top alone               2.24%                      2.24% (15.7 mV)
power                            515.5 mW                   514.9 mW
mutants, all / control           27 of 30 / 16 of 20        27 of 30 / 16 of 20
drc markers beyond stock rules   0                          0
================================ ========================== ==========================

Lines from the report::

  PASS  slack        36 of 36 items passed, 108 s
  PASS  ir           2 of 2 items passed, 698 s
  PASS  lvs          7 of 7 items passed, 780 s
  PASS  mutants      2 of 2 items passed, 2974 s
  PASS  drc          3 of 3 items passed, 4055 s
        note: the deck ran on 286 of the die's 1426 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s

The project's measurements on this layout (``make measure``, logs in
``build/measure``): flat timing passes in both modes at SS and FF (setup
+49.7 ps at SS, hold +22.9 ps at SS and +3.3 ps at FF, every net
annotated); IR drop with both levels added is 2.80% at worst (u_slice7,
15.6 mV of the top and 4.0 mV of the slice); the slices' registers lie -12.9
to -1.5 ps from the top's mean at SS; 10 channels, none over 12 um, and at
most 472 nets on a spine cut of 689 tracks; no SLVT cell; the scan flush
passes all 16 chains, 64,804 flops through both levels. The port budget
fails at SS on 9 of 1,448 slice port paths, against 70 on Top route 2::

  budget_check: func_SS: 9 port paths over their share: FAIL
    u_slice2  out_valid            top   763.0 ps  slice   168.2 ps
    u_slice3  in_data[41]          top   738.9 ps  slice   168.6 ps
  budget_check: func_FF: 0 port paths over their share: pass

The budget is not a check of the sign-off command, so the verdict stands
with the miss listed in ``signoff/pending`` (``ambr_top_budget``). The drc
deck ran on 286 of 1,426 windows, as sign-off draws them.
