import sys

import klayout.db as db


def fail(message):
    print(f"check_gds: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has top cells {tops}, expected {top}")
cell = layout.cell(top)
children = {}
for instance in cell.each_inst():
    name = instance.cell.name
    children[name] = children.get(name, 0) + 1
empty = sorted(name for name in children if layout.cell(name).is_empty())
print(f"check_gds: {top} holds {sum(children.values())} instances of {len(children)} cells")
if not children:
    fail(f"{top} has no cell instances")
for name in empty:
    if name not in allowed_empty.split():
        fail(f"cell {name} has no layout")
    print(f"check_gds: {name} has no layout in the PDK and stays a black box")
