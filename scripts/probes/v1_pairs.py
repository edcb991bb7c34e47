"""Count router V1 cuts near the V1 cuts inside standard cells.

A measurement for the run records, not a check: it has no bar and passes
nothing. It reads a final GDS of fge with KLayout, splits the cuts on V1
(layer 21/0) into those inside standard cells (any cell placed directly in the
top cell whose name holds _ASAP7_75t_) and the rest (the router's vias and the
supply grid's), and prints, for each distance, how many router cuts stand
closer than it to a cell cut, corner to corner or side to side (Euclidean).
The sign-off deck asks 18 nm between aligned cuts (V1.S.1) and 23 nm corner
to corner between cuts with M2 end-caps (V1.S.2); this script does not tell
the two apart.

    $PYTHON_EXE scripts/probes/v1_pairs.py build/fge/final.gds
"""

import sys

import klayout.db as db

V1 = (21, 0)
DISTANCES_NM = (18, 20, 23, 27, 30)


def main(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    layer = layout.find_layer(*V1)
    if layer is None:
        raise SystemExit(f"{gds} has no shapes on V1 {V1}")
    cell_cuts = db.Region()
    routed_cuts = db.Region()
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        path = shapes.path()
        owner = layout.cell(path[0].cell_inst().cell_index).name if path else top.name
        (cell_cuts if "_ASAP7_75t_" in owner else routed_cuts).insert(polygon)
        shapes.next()
    if cell_cuts.is_empty() or routed_cuts.is_empty():
        raise SystemExit(f"{gds}: {cell_cuts.count()} cell cuts, {routed_cuts.count()} other cuts")
    print(f"{gds}: {cell_cuts.count()} V1 cuts inside cells, {routed_cuts.count()} others")
    for nm in DISTANCES_NM:
        dbu = round(nm / (layout.dbu * 1000))
        pairs = routed_cuts.separation_check(cell_cuts, dbu, False, db.Metrics.Euclidian)
        print(f"router or grid cut closer than {nm} nm to a cell cut: {pairs.count()}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: v1_pairs.py FINAL.gds")
    main(sys.argv[1])
