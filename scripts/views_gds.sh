#!/usr/bin/env bash
# ============================================================================
# views_gds.sh : top GDS completed with partition and bank layouts
# ============================================================================
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: views_gds.sh OUTPUT.gds TOP.gds SOURCE.gds..." >&2
    exit 2
fi

# Cells that the kit gives as an abstract only, left as empty references
export VIEWS_GDS_EMPTY=${VIEWS_GDS_EMPTY:-}

python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2> /dev/null || {
    echo "views_gds: FAIL, no KLayout module in $python"
    exit 1
}

"$python" - "$@" <<'EOF'
import fnmatch
import os
import shutil
import sys

import klayout.db as db

output, top_file, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
allowed_empty = os.environ["VIEWS_GDS_EMPTY"].split()


def fail(message):
    print(f"views_gds: FAIL, {message}")
    sys.exit(1)


def own_counts(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell()
                  if cell.is_ghost_cell() or cell.is_empty())


def instance_count(layout, name):
    target = layout.cell_by_name(name)
    top = layout.top_cells()[0]
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == target:
            count += instance.size()
    return count


for path in [top_file] + sources:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Top as written by the flow
layout = db.Layout()
layout.read(top_file)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    fail(f"{top_file} has top cells {tops}, not one")
design = tops[0]
missing = empty_cells(layout)
print(f"views_gds: {top_file}: top {design}, {layout.cells()} cells, "
      f"{len(missing)} empty: {' '.join(missing) or 'none'}")

# Sources against the top
merged = []
for path in sources:
    source = db.Layout()
    source.read(path)
    for cell in source.top_cells():
        name = cell.name
        if not layout.has_cell(name):
            fail(f"{path} holds {name}, which {design} does not place")
        if name in missing:
            if cell.is_empty():
                fail(f"{name} is empty in {path} as well")
            merged.append((name, path))
            continue
        # A cell already in the top must be the source's own layout, or the
        # top was finished on an older partition.
        held = own_counts(layout, layout.cell(layout.cell_by_name(name)))
        given = own_counts(source, cell)
        if held != given:
            fail(f"{name} in {top_file} has {held[0]} shapes and {held[1]} "
                 f"instances, {path} has {given[0]} and {given[1]}")
        print(f"views_gds: {name} already in the top, equal to {path} "
              f"({given[0]} shapes, {given[1]} instances)")

# Ghost cells are filled by a later read, and every cell already held is
# kept, so the standard cells are not doubled.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name, path in merged:
    layout.cell(layout.cell_by_name(name)).ghost_cell = True
for path in sorted({path for _, path in merged}):
    layout.read(path, options)
    print(f"views_gds: merged {path}")

left = empty_cells(layout)
unexpected = [name for name in left
              if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
if unexpected:
    fail(f"no layout for {' '.join(unexpected)}")
if [cell.name for cell in layout.top_cells()] != [design]:
    fail(f"top cells after the merge are {[cell.name for cell in layout.top_cells()]}")
for name in left:
    print(f"views_gds: {name} left empty, abstract only in the kit, "
          f"{instance_count(layout, name)} instances in {design}")

# Unchanged tops are copied, so that the hand-off equals the signed-off file.
if merged:
    layout.write(output)
else:
    shutil.copyfile(top_file, output)
print(f"views_gds: wrote {output}, {len(merged)} cells merged")
EOF
