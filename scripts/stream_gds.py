# ============================================================================
# stream_gds.py : final DEF to GDS with fixed header dates
# ============================================================================

# klayout -zz -rd NAME=VALUE ... -r scripts/stream_gds.py, with the
# variables of the flow's util/def2stream.py. Its merge is run as it is,
# only its write leaves the dates out.

import os
import sys
import types

import pya

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
import def2stream


# KLayout stamps the library and every structure with the time of writing,
# so two streams of one DEF differed. The dates are written as zero.
class Layout(pya.Layout):
    def write(self, path, options=None):
        options = options or pya.SaveLayoutOptions()
        options.set_format_from_filename(path)
        options.gds2_write_timestamps = False
        super().write(path, options)


klayout = types.ModuleType("klayout")
klayout.__dict__.update(vars(pya))
klayout.Layout = Layout

errors = def2stream.merge_gds(
    pya_mod=klayout,
    tech_file=tech_file,
    layer_map=layer_map,
    in_def=in_def,
    design_name=design_name,
    in_files=in_files,
    seal_file=seal_file,
    out_file=out_file,
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
)
sys.exit(errors)
