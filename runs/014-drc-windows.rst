014 DRC windows at the top
==========================

The DRC deck checks a sample of the top's windows, 176 of the 876 in each
draw (the die is cut into 73 by 12 windows of 9.871 x 9.18 um). Release 1.0
had six draws on its layout. The top's layout changed in run 012, so its
windows were drawn again on the new layout, whose final DEF (``db61d22c...``)
run 015 then rebuilt unchanged. The default draw is that of the sign-off
runs 012, 015 and 016. Seeds 2 to 24 ran one after another with
``signoff run signoff/dds_top.toml --only drc --seed N``, each with its own
``--out``, beside the other work of this release.

Every draw passed, with no marker in a rule that stock blocks do not break::

    PASS  drc          3 of 3 items passed, 567 s
            note: the deck ran on 176 of the die's 876 windows; --seed draws others

``scripts/drc_windows.py`` reads the window files that each draw leaves and
places each window on the grid, by the window whose area the file's layers
overlap most. It writes ``014-drc-windows.txt``, which lists the windows of
every draw, those that no draw reached, and a map of the die with the
number of draws that checked each window.

Coverage
--------

The tiles stand from 4.32 to 84.24 um, the port buffers below them and the
control strip above them.

=============================================== ======== ======== ========
rows of windows                                 windows  checked  by none
=============================================== ======== ======== ========
0, port buffers and the tiles' south edge       73       73       0
1 to 8, over the tiles                          584      394      190
9, the tiles' north edge and stage B            73       73       0
10 and 11, the control strip                    146      128      18
all                                             876      668      208
=============================================== ======== ======== ========

The draws are not even. Windows with the top's own cells, in rows 0 and 9
and in the middle of the strip, were checked in most draws, and each window
over the tiles in 0 to 5. A window over the tiles holds tile cells,
whose inside the tile's own draws checked in all 40 of its windows (run
010), the top's straps and vias on M7 to M9 above them, and the channels
between the tiles.

Not checked
-----------

208 of the top's 876 windows were reached by no draw: 190 over the tiles,
17 to 28 in each of rows 1 to 8, and 18 at the ends of the strip in rows 10
and 11, where it holds few cells. Their list is in ``014-drc-windows.txt``.
The tile was not drawn again, because its layout did not change.
