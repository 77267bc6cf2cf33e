Top reset stages and the link channel, judged at global route
=============================================================

Run 014 left three causes of its misses that a new build could test: the reset into the far tiles (-74 ps after
the tree), the scan ports timed with the link budget into the far tiles (u_tile_3/scan_in[0], -90 ps), and the
mouths of the 10 um middle channel, where global route overflowed and the e and w link nets detoured (-736 ps at
global route, run 016). Two builds of the top went from synthesis to global route at 4 threads, beside the detailed
route of run 018, in work folders of their own. Neither was routed further.

Changes
-------

Both builds take the RTL of commit a789e65: the reset passes the port stage at mid-south and then one more stage,
with a copy beside each tile and one for the top's units. Synthesis keeps the nine copies apart (keep), and gives
80,328 cells (80,376 in run 014). Build 019b also takes the scan port exceptions of commit 72e35a4 in the flow's own mode.

=====================  ================================  ======================================================
build                  middle channel                    e and w pins
=====================  ================================  ======================================================
019                    19.968 um (416 M4 tracks)         every M6 track, 8.7 um, inside the channel
019b                   9.984 um, as before               every second M6 track, 17.4 um, 3.7 um past each side
=====================  ================================  ======================================================

Results
-------

=================================  ===========  ===========  ===========
figure                             run 014      run 019      run 019b
=================================  ===========  ===========  ===========
setup after the tree, repaired     -74.0 ps     -48.7 ps     -60.1 ps
hold buffers at the tree           9,178        8,416        2,723
global route overflow              18           0            94 (63 on M6)
setup at global route              -735.7 ps    -101.5 ps    -925.5 ps
hold at global route               -101.6 ps    -95.9 ps     -212.1 ps
setup TNS at global route          -206.1 ns    -112.7 ns    -235.7 ns
=================================  ===========  ===========  ===========

The reset stages work as intended. With global-route parasitics in run 019 the reset reaches every tile with 239 to
350 ps to spare, where run 014 missed by 52 to 74 ps after the tree, and the e link inputs meet setup by 189 ps.

The wide channel removed the overflow and the detours, but the requirements allow channels of at most 10 um, so it
is not kept. Spreading the pins over every second track in the 10 um channel did the opposite: the pins beyond the
channel face the tiles' edges, M6 overflowed there, and setup fell to -925 ps. The pins are back on every track.

The worst paths of run 019 at global route (SS, and FF for hold)::

    u_send_engine/u_packet_queue/gen_entry[0].u_entry/u_clock_gate.u_cell/ENA   -101.5   (nested gate, 230 ps early)
    u_halo_force_n/u_macro/wdata_in[41]                                          -88.7
    u_region_tables/gen_region[1].gen_run[3].gen_cell[1].cell_end[1]/D           -83.6
    u_link_w/flit_data[52]/D (hold, FF)                                          -87.3

The send engine's packet queue gates each entry behind the send gate, so an entry gate is clocked about 230 ps
before the register that decodes its enable, through a net of fanout 107. The w link input registers are clocked
108 ps after the mean at FF, behind a leaf buffer fed over 130 um from the spine, and need hold buffers on every
input. The next build takes flow/emt_top/port_clocks.tcl for the second (run 018 lists the same cause at sign-off).

Not done here: a detailed route of either build, and the nested-gate enables of the send engine's packet queue.
