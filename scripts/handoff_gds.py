import os
import re
import pya

handoff_dir = os.environ["HANDOFF_DIR"]
report = open(os.environ["REPORT"], "w")
failures = 0


def say(line):
    print(line)
    report.write(line + "\n")


def check(name, ok, detail):
    global failures
    if not ok:
        say("FAIL %s: %s" % (name, detail))
        failures += 1


# direct children that the hand-off must hold, by level
expected = {
    "d2d_link": {"fakeram7_64x256": 2},
    "celle_d2d": {"d2d_link": 4, "fakeregfile_64x64": 4},
}

for level in os.environ.get("LEVELS", "d2d_link celle_d2d").split():
    gds = os.path.join(handoff_dir, level, level + ".gds")
    lef = os.path.join(handoff_dir, level, level + ".lef")
    layout = pya.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        say("FAIL gds %s: %s" % (level, str(error).splitlines()[0]))
        failures += 1
        continue
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        check("gds %s top cell" % level, False, "top cells %s" % " ".join(tops))
        continue
    top = layout.cell(level)
    box = top.dbbox()

    with open(lef) as file:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
    width, height = float(size.group(1)), float(size.group(2))

    children = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())

    say("gds %s: top cell %s, %d cells, %d layers in use, box %.3f %.3f %.3f %.3f um, %d instances at its top"
        % (level, level, layout.cells(), layers, box.left, box.bottom, box.right, box.top, sum(children.values())))
    say("gds %s: %s" % (level, ", ".join("%s x%d" % (name, count) for name, count in sorted(children.items())
                                          if name in expected[level])))
    check("gds %s extent" % level, abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01,
          "%.3f x %.3f um against the abstract's %.3f x %.3f um" % (box.width(), box.height(), width, height))
    check("gds %s empty cells" % level, not empty, " ".join(sorted(empty)[:10]))
    for name, count in expected[level].items():
        check("gds %s %s" % (level, name), children.get(name, 0) == count,
              "%d placed, %d expected" % (children.get(name, 0), count))

say("readback gds: %d failed" % failures)
report.close()
if failures:
    raise SystemExit(1)
