import os
import sys

import klayout.db as db

# The stream step stamps the file with the time of writing, so the GDS is
# written again without time stamps, and a rebuild gives the same bytes.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path + ".untimed", options)
os.replace(path + ".untimed", path)
print(f"gds: {path} written without time stamps, {len(list(layout.each_cell()))} cells")
