.. ===========================================================================
.. e_fatal_time_eco.rst : trials of the fatal-time ECO on revision B
.. ===========================================================================

==========================================================================
Runs E1 to E4: the fatal-time ECO on run R2's revision B
==========================================================================

1. Setup
========

The ECO stage (``flow/functional_eco.tcl``) was developed on run R2's
revision B final database (release 1.1), in a build folder whose level
folders link R2's. Each trial ran the stage's steps by hand, with the
commands that ``eco.mk`` gives, at 6 threads (E4's repair rounds at 4).
The patched RTL synthesized to 15,560 cells and 5,219 flops against
15,091 and 5,187 (R2's revision A netlist), and the flop-name check
passed (5,219 of 5,219).

The cones step found 32 new registers (``fatal_time[0]`` to
``fatal_time[31]``) and 32 registers that read them (``read_data[0]`` to
``read_data[31]``).

2. E1: whole cones, then the read term
======================================

The first cones step copied every changed register's cone: 1,822 cells,
the whole read multiplexer. Review finding Y1 showed the cost (about
1,475 gates swept, 900 nets rerouted, unbuffered fan-outs of up to 37), so
the stage was changed before any layout run: cones are copied for the new
flops only (144 cells), and each ``read_data`` flop takes a read term of
one NOR and one OR gate, with a select decoded once (73 cells).

E1 then patched and routed with no router marker. Its first repair round
read, on the extracted wires::

  [INFO FLW-0230] before func slow   setup   -52.2 ps (   -170.8), hold    -5.1 ps (     -5.1)
  [INFO FLW-0230] before func fast   setup   269.7 ps (      0.0), hold   -17.1 ps (    -17.1)

The new flops hung on ``clknet_leaf_19_core_clk_south``, the leaf nearest
to the patch (14.7 um). Its registers launch the read multiplexer with
48.3 ps of setup slack at SS on R2's wires. With 37 sinks the leaf drove
``u_control_registers.address_q[3]`` at 566.1 ps, and ``read_data[28]``
missed setup by 52.2 ps where R2 has +40.6 ps. Fix: the leaf must launch no
path with less than 100 ps (``eco_leaf_launch_slack``); it is now
``clknet_leaf_65_core_clk_south`` (launch slack 191.3 ps, 22.5 um away).

3. E2: the OR gate away from its register
=========================================

E2 still read -38.9 ps at SS before repair, on ``read_data[28]``. The
old cone's last gate (``_18565_``, NAND2) now drove 3.7 fF where it drove
0.6 fF, and the OR gate added 43.0 ps: each OR gate had been placed at the
mean of its three connections, one of them the read term from the new
flops. Fix: each OR gate starts at its register. E2's route also ended with
194 markers among packed new cells; every new cell now keeps a free site on
each side, and markers that remain send their nets to a new global and
detailed route, up to three times.

4. E3: the enable nets
======================

E3's route stalled at 160 markers at the south edge (x 30 to 55 um, y 0 to
5 um). The new flops' scan enables were on the nearest start flop's enable
net, so the router took up enable nets of 40 to 60 pins (``net7383``,
``net7388``). Fix: a buffer of the patch takes the enable from the port's
net, which feeds one buffer, and drives the 32 new flops. The split scan
link is the only other net of a start cell that is routed again.

5. E4
=====

E4 patched 32 flops and 218 cells and routed 339 nets with no marker after
its last pass. Its functional repair round read::

  [INFO FLW-0230] before func slow   setup     1.9 ps (      0.0), hold     6.9 ps (      0.0)
  [INFO FLW-0230] before func fast   setup   269.8 ps (      0.0), hold     1.4 ps (      0.0)
  [INFO FLW-0230] repaired func slow   setup    14.6 ps (      0.0), hold    14.2 ps (      0.0)
  [INFO FLW-0230] repaired func fast   setup   269.8 ps (      0.0), hold    10.0 ps (      0.0)
  [INFO FLW-0232] functional eco: func repair added 86 cells and swapped 3 in place, 172 nets to route

Its shift round added nothing (hold +10.1 ps at FF in shift mode). A
sign-off run on E4's database without ``--record`` passed 30 checks, among
them ``frozen`` (32 changes, all allowed by ``except``), ``equiv``, ``rtl``,
``slack`` (setup +15.2 ps at SS, hold +9.6 ps at FF) and ``drc``; ``record``
had no row for the configuration yet. Its frozen figures gave the
configuration's goals: 336 cells added, none removed, 3 resized (the
threshold swaps), none moved, 584 nets routed again. Run R3's ECO, on R3's
revision B, gave the same figures (candidate S30, release S31).
