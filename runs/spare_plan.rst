Spare plan: where release 1.1.1's ECO needed cells
==================================================

The spare pool was sized from release 1.1.1's ECO. We rebuilt that release's base and ECO from
commit e8e8c8d in a scratch checkout (``make eco``, 8 threads), listed the hold endpoints within
0.1 ns of failing at the fast corner with 60 ps of uncertainty (``checks/hold_endpoints.tcl``, func
mode, the flow's SPEF of that release, each endpoint at its pin), and counted the ECO's added and
resized cells and those endpoints in tiles of the die (``checks/spare_density.py``). The die is
3044.5 x 2038.5 um in 10 x 6 tiles of 304.4 x 339.8 um, column A in the west and row 1 in the south.
The maps below are that script's output, regrouped by kind.

::

    ECO cells added 135 (sg13g2_buf_1 135), resized 24
    hold endpoints read 329; narrow (< 0.02 ns) counted apart

    cells added by the ECO                  cells resized by the ECO
         A  B  C  D  E  F  G  H  I  J            A  B  C  D  E  F  G  H  I  J
      6  0  0  1  0  0  0  3  1  0  2         6  0  0  0  0  0  0  0  0  0  0
      5 17 17  9 10 32 22  1  0  0  0         5  2  5  3  1  2  2  2  0  0  0
      4  0  1  0  1  1  4  0  0  1  0         4  7  0  0  0  0  0  0  0  0  0
      3  2  0  0  0  0  1  0  1  0  0         3  0  0  0  0  0  0  0  0  0  0
      2  0  0  0  0  2  1  1  0  0  0         2  0  0  0  0  0  0  0  0  0  0
      1  1  0  0  1  0  0  0  0  2  0         1  0  0  0  0  0  0  0  0  0  0

    hold endpoints under 0.1 ns at fast     macro share of the tile (%)
         A  B  C  D  E  F  G  H  I  J            A  B  C  D  E  F  G  H  I  J
      6  0  1  2  0  6 16 15 10  9 12         6 65 75 48 46 71 73 62 54 73 55
      5 22 20 22 18 30 20  4  0  0  0         5 58 75 56 22 73 75 19 34 74 35
      4  1  2  0  7  1  1  0  1  0  0         4  0  0  0  0  0  0  0  0  0  0
      3  7  3  4  9  0  1  3  2  0  0         3  0  0  0  0  0  0  0  0  0  0
      2  0  2  0  0  7  1  1  2  0  0         2 50 66 35 14 71 55 11 49 65 37
      1 14 11  8  1  5  0  2  9  6 11         1 64 77 47  2 38 74 60 64 75 64

What the maps say:

- 107 of the 135 added cells (hold pads) stand in row 5, the band of the head macros and the north
  row's pin edges. The 24 resized drivers stand in the same band and beside the west edge.
- 244 of the 329 endpoints are data inputs (``A_DIN``) of the delay-line macros, along the pin edges
  of the north and head rows (rows 5 and 6) and of the south row (row 1). The worst had 47 ps of
  slack at 60 ps, so none was short; the ECO padded them to its 20 ps margin and beyond.
- No endpoint was under 0.02 ns. The arrays (rows 3 and 4) hold about a third of the cells but few
  of the ECO's needs.

From this the pool takes delay cells and buffers everywhere, so that a later need anywhere has one
within reach, and extra delay cells along the pin edges of the delay-line macros (read-strip sites,
two ``sg13g2_dlygate4sd3_1`` every 80 um). The pool as built is in the specification (Spare cells)
and in ``build/muscari_fec/reports/spares.rpt``.

Not covered here: the endpoint list is at the fast corner and func mode only, and tiles of 300 um
hide how the needs lie along each macro edge.
