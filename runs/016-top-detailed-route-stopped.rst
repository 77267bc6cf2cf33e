Top detailed route stopped
==========================

The top of run 014 went from its own global route step into the stock detailed route, at 8 threads, while the CI
steps and a gate-level power simulation ran beside it.

Global route
------------

The own step (flow/emt_top/global_route.tcl) finished in 21 minutes with the 18 overflowed cells of run 014 and
wrote 5_1_grt.odb. Timing with global-route parasitics is far worse than at the tree::

    worst slack max -735.7
    worst slack min -101.6
    tns max -206115.2

Every one of the 30 worst endpoints is an e or w link register or output. The worst path runs from
link_e_in_data[14] through the port buffer and four hold buffers (BUFx2, 37 to 41 fF each, up to 323 ps a stage)
to u_link_e/flit_data[14]. The hold buffers were put in at the tree stage, where the placement estimate saw short
wires. In the routed guides the nets detour round the overflowed cells at the mouths of the middle channel, where
the link registers' fence meets the pins, so the hold buffers end up driving long wires.

Detailed route
--------------

::

    [INFO DRT-0267] cpu time = 04:22:04, elapsed time = 00:34:26, memory = 31239.25 (MB), peak = 33145.58 (MB)
    [INFO DRT-0199]   Number of violations = 32413.
    ...
        Completing 30% with 23984 violations.
    Command terminated by signal 9
    Elapsed time: 53:55.52[h:]min:sec. ... Peak memory: 35079768KB.

The first pass took 34 minutes and left 32,413 violations, mostly on M2 (9,930 end-of-line keep-outs, 4,752
rechecks, 2,539 shorts). The router was then killed for lack of memory at 35 GB, during its second pass, because
the CI steps and a gate-level simulation were running beside it on the 47 GB machine. No routed database, GDS or
sign-off run of the top came out of it.

The route was then run again from the same global route with only the CI steps beside it::

    [INFO DRT-0199]   Number of violations = 32413.     (first pass, 34 minutes)
    [INFO DRT-0199]   Number of violations = 4599.      (second pass, 34 minutes, 35 GB)

It converges, but it was stopped by hand at the start of the third pass, so again no routed database was written.

What the next run needs
-----------------------

- The detailed route alone, with nothing else on the machine, and 8 threads: about 35 GB, and well over an hour,
  going by the first two passes.
- Fewer hold buffers on the e and w link inputs, or room for them. The link register fence and the port buffers
  fill the mouth of the 10 um middle channel, and the hold buffers and detours land in the same cells.
- The tree and repair changes listed in run 014.
