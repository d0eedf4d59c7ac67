021 DRC windows of the layouts new in 1.1, and port slack in the router
=======================================================================

DRC windows
-----------

The DRC deck checks a sample of each die's windows in every draw (run
014). Release 1.1 has three layouts that no earlier draw had seen: the
1,000 MHz top, which was laid out again, and both levels of the 1,250 MHz
grade. The 1,000 MHz tile is the layout of 1.0, whose 40 windows were all
checked in run 010. Further draws of the three new layouts ran in the
clean checkout of run 020 (commit 0403618), on the layouts of run 019, with
``signoff run signoff/NAME.toml --only drc --seed N``, each with its own
``--out``, two at a time, each pinned to 7 or 8 cores. Seed 1 is the
sign-off's default draw, from run 019's sign-off folder. The draws stopped
at a set time, so that the release could land.

============== ======= ===================== ============= ==================
configuration  windows draws                 each draw     result
============== ======= ===================== ============= ==================
dds_tile_1250  40      seed 1 and 2 to 9     172 to 221 s  every draw PASS,
                                                           no marker
dds_top        876     seed 1 and 2 to 11    832 to 973 s  every draw PASS,
                                                           no marker
dds_top_1250   876     seed 1 and 2 to 11    754 to 836 s  every draw PASS,
                                                           no marker
============== ======= ===================== ============= ==================

Each top draw checks 176 windows and each tile draw 36 of 40, as in the
sign-off's own runs. Every draw ended ``PASS  drc  3 of 3 items passed``.

``scripts/drc_windows.py`` placed each draw's window files on the die's
grid and wrote ``021-drc-windows-NAME.txt`` for each configuration: the
windows of every draw, those that no draw reached, and a map of the die
with the number of draws that checked each window.

=============================================== ======== ======== ========
windows reached                                 windows  dds_top  dds_top
                                                         1,000    1,250
=============================================== ======== ======== ========
row 0, port buffers and the tiles' south edge   73       68       71
rows 1 to 8, over the tiles                     584      241      215
row 9, the tiles' north edge and stage B        73       73       73
rows 10 and 11, the control strip               146      116      111
all                                             876      498      470
=============================================== ======== ======== ========

The 1,250 MHz tile's 40 windows were all checked (``40 of 40 windows
checked by 9 draws``). At the tops, 378 windows of the 1,000 MHz grade and
406 of the 1,250 MHz grade were reached by no draw, most of them over the
tiles (343 and 369), whose inside the tiles' own draws checked in all of
their windows, and the rest at the ends of the strip and along the port
buffers. Their lists are in the ``021-drc-windows-NAME.txt`` files. Run 014
needed 24 draws for 668 windows of the 1.0.1 top; these 11 reached fewer,
as the draws favour the windows with the top's own cells.

Port slack in the router
------------------------

The hand-off's SDC check compares the router's slack at every port under
the written SDC with its slack under the committed one, because the
router's slack at the output ports differs from the sign-off timer's
(``tools/README.rst``). ``scripts/port_slack_compare.py`` measured that
difference on the layouts of run 019, from the check's SS tables of the
``func`` mode and the sign-off timer's SS timing table. Output ports only:
the sign-off timer's table lists the worst path of each endpoint, so it
does not give every input port's own worst path.

============== ========= ============ =========================================
configuration  SDC       output ports router minus sign-off timer, SS (ps)
============== ========= ============ =========================================
dds_top        committed 1,131        -46.5 (``sample[471]``) to -0.9
dds_top        written   1,131        the same
dds_top_1250   committed 1,131        -44.7 (``sample[452]``) to -0.8
dds_top_1250   written   1,131        the same
dds_tile       committed 68           -13.7 to -13.6
dds_tile       written   68           the same
dds_tile_1250  committed 68           -13.6 to -13.5
dds_tile_1250  written   68           the same
============== ========= ============ =========================================

The router reads every output port's slack lower than the sign-off timer,
by up to 46.5 ps at the top and by a near-constant 13.6 ps at the tile, at
both grades, and the same under the written and the committed SDC, so the
router is the more pessimistic of the two at every output port. The SDC
check holds the written SDCs to the committed ones within 0.1 ps in the
router alone. The cause of the difference was not traced further.
