# ===========================================================================
# gds_stable.py : rewrite a GDS without its time stamps
# ===========================================================================

# Run as: klayout -zz -rd gds=FILE -r scripts/gds_stable.py
# The stream writer stamps each library and cell with the time of writing,
# so that two merges of the same layout differ. Sign-off matches a block's
# GDS by its checksum, so the file is written again with fixed stamps.

import pya

layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds, options)
