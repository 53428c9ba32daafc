import sys

import pya

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"{source}: {len(tops)} top cells, expected one")
    sys.exit(1)
old_name = tops[0].name
tops[0].name = cell

# Without the writer's time stamps two builds give the same file.
options = pya.SaveLayoutOptions()
options.set_format_from_filename(target)
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}: top cell {old_name} renamed {cell}, {layout.cells()} cells")
