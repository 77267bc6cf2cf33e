Idle power estimate
===================

The idle power check (scripts/power/idle_power.sh) runs the workload bench on the RTL for its window times, then on
the gate-level netlists with cell models read from the TT Liberty, writes one SAIF for the sustained window
(1,591 to 20,351 ns) and one for the idle window (31,090 to 34,842 ns), and gives each to OpenSTA's power report at
TT. The SRAMs (about 44 mW) are left out, since the limit counts standard cells. The top netlist is the synthesized
one of commit 3cdd28b, without a clock tree or wires, so every figure here is an estimate.

Commands::

    scripts/power/idle_power.sh TOP.v TILE.v [--tile-spef TILE.spef] [--bad-input open-gates|quiet-idle] --out DIR

=====================================  ===========  =========  =======  ========
tile netlist, input                    sustained    idle       ratio    verdict
=====================================  ===========  =========  =======  ========
synthesized                            47.09 mW     3.01 mW    6.40%    PASS
routed, with its SPEF                  107.37 mW    4.37 mW    4.07%    PASS
synthesized, gates held open           47.24 mW     6.69 mW    14.17%   PASS
routed, gates held open                107.52 mW    62.39 mW   58.03%   FAIL
routed, idle window without activity   107.37 mW    4.34 mW    4.04%    FAIL
=====================================  ===========  =========  =======  ========

Every pin was annotated from the window files (1,393,627 with the routed tile). The held-open input ties the
enables of the top's six unit gates and of every tile's root gate high. It is caught only with the routed tile,
whose clock tree carries the idle cost, so the check must run on routed netlists. A second bad input clears the
idle window's activity, and the check fails on it because the clock must toggle at the 937 ps period in both
windows. Tying every ICG of the top high instead stops the links (the bench fails), so it gives no figure.

Not run: the routed top, whose clock tree and wires will raise both windows. Held-open top unit gates alone would
come to about 5.4%, under the limit, so the check does not catch them.

Each run takes 30 to 50 minutes, mostly compiling the gate-level bench, and up to 12 GB.
