# Merged layout check

import sys

import klayout.db as db


def cell_summary(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = sorted(layout.cell(index).name for index in cell.each_child_cell())
    return cell.child_instances(), shapes, children


top_file, top_name, block_file, block_name = sys.argv[1:5]

print(f"merge check: reading {top_file}")
top = db.Layout()
top.read(top_file)
print(f"merge check: reading {block_file}")
block = db.Layout()
block.read(block_file)

failures = []
top_cell = top.cell(top_name)
if top_cell is None:
    sys.exit(f"merge check: FAIL, {top_file} has no cell {top_name}")

# count the placements of the block in the top
placed = top.cell(block_name)
if placed is None:
    sys.exit(f"merge check: FAIL, {top_file} has no cell {block_name}")
copies = sum(1 for instance in top_cell.each_inst() if instance.cell_index == placed.cell_index())
print(f"merge check: {copies} placements of {block_name} in {top_name}")
if copies == 0:
    failures.append(f"{top_name} places no {block_name}")

# compare the merged block with its own layout
merged = cell_summary(top, placed)
original = cell_summary(block, block.cell(block_name))
print(f"merge check: {block_name} holds {merged[0]} instances and {merged[1]} shapes in the top, "
      f"{original[0]} and {original[1]} in its own layout")
if merged != original:
    failures.append(f"{block_name} in {top_file} differs from {block_file}")

# List empty cells. The kit's SRAMs have an abstract and no layout, so
# they stay empty and are named, not failed.
for cell in top.each_cell():
    if cell.is_empty():
        note = "abstract only" if cell.name.startswith("fakeram") else "FAIL"
        print(f"merge check: empty cell {cell.name}, {note}")
        if note == "FAIL":
            failures.append(f"cell {cell.name} is empty")

for failure in failures:
    print(f"merge check: FAIL, {failure}")
print(f"merge check: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
