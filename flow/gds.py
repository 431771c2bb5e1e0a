# merges a routed DEF with the cell layouts into one GDS: klayout -zz -r flow/gds.py
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram7_64x256.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
] + [path for path in os.environ.get("EXTRA_LEFS", "").split() if path]
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)

# cell layouts replace the LEF abstracts of the same name
sources = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
sources += [path for path in os.environ.get("EXTRA_GDS", "").split() if path]
for source in sources:
    layout.read(source)

top = layout.top_cells()
names = [cell.name for cell in top]
if level not in names:
    raise SystemExit("gds: top cell %s not found among %s" % (level, names))
for cell in top:
    if cell.name != level:
        cell.delete()

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != level]
print("gds: %d cells, %d empty: %s" % (layout.cells(), len(empty), " ".join(sorted(empty)[:10])))
layout.write(os.path.join(build_dir, "final.gds"))
