# SRAM joints: the kit's own rules where two SRAMs stand near each other
#
# Run as: klayout -zz -r tests/layout/macro_joints.py -rd gds=GDS -rd work=DIR [-rd top=CELL]
#         [-rd expect=10] [-rd threads=2]
#   or:   klayout -zz -r tests/layout/macro_joints.py -rd selftest=1 -rd work=DIR
#
# Sign-off's drc reads each of the kit's SRAMs as a black box, so the SRAMs' own wells and
# metal are never held against those of a neighbouring SRAM. This check finds every pair
# of SRAMs whose facing edges are less than 45 um apart (closer than the macro halo of
# 40 um and its rounding, so that no standard cell stands between them), cuts a window out
# of the GDS that reaches 12 um into both SRAMs and 12 um past the ends of the joint, and
# runs the kit's two KLayout decks on it, the main deck (ihp-sg13g2.drc) and the maximal
# one (rule_decks/sg13g2_maximal.drc), each with its default switches and in flat mode.
#
# Every marker in the window is judged but those within 0.5 um of the cut's edges, which
# come from shapes that the cut has opened; they are counted and not judged. Markers that
# touch the joint itself (the space between the facing edges and 1 um on either side of
# it, along the length that the two SRAMs share) are listed apart. An SRAM's inside more
# than 12 um from a joint is not judged here.
#
# selftest=1 builds a GDS of the kit's SRAMs in back-to-back pairs with no space between
# them (a window SRAM pair and a vector SRAM pair), runs the same check on it, and passes
# only if the check fails there on every joint.
#
# Any missing file, deck that stops or report that can't be read fails the check.

import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pya

NEAR = 45.0
REACH = 12.0
BAND = 1.0
EDGE = 0.5
SRAM_PREFIX = "RM_IHPSG13_"
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
DECK_DIR = os.path.join(KIT, "libs.tech/klayout/tech/drc")
DECKS = {
    "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DECK_DIR, "rule_decks/sg13g2_maximal.drc"),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def setting(name, default=None):
    value = globals().get(name, default)
    return value if value is not None else default


def joints_of(macros):
    """Pairs of SRAM boxes whose facing edges are less than NEAR apart, with their windows.

    A pair one above the other is judged across y, a pair side by side across x: each box
    is read as (along_low, along_high, across_low, across_high) on its axis."""
    def spans(box, across_y):
        return (box.left, box.right, box.bottom, box.top) if across_y else (box.bottom, box.top, box.left, box.right)

    def make_box(along_low, along_high, across_low, across_high, across_y):
        if across_y:
            return pya.DBox(along_low, across_low, along_high, across_high)
        return pya.DBox(across_low, along_low, across_high, along_high)

    joints = []
    for i, (name_a, box_a) in enumerate(macros):
        for name_b, box_b in macros[i + 1:]:
            x_overlap = min(box_a.right, box_b.right) - max(box_a.left, box_b.left)
            y_overlap = min(box_a.top, box_b.top) - max(box_a.bottom, box_b.bottom)
            if x_overlap > 0 and y_overlap > 0:
                fail(f"{name_a} overlaps {name_b}")
                continue
            if (x_overlap > 0) == (y_overlap > 0):
                continue
            across_y = x_overlap > 0
            a, b = spans(box_a, across_y), spans(box_b, across_y)
            low, high = (a, b) if a[2] < b[2] else (b, a)
            gap = high[2] - low[3]
            if gap >= NEAR:
                continue
            along_low, along_high = max(a[0], b[0]), min(a[1], b[1])
            band = make_box(along_low - BAND, along_high + BAND, low[3] - BAND, high[2] + BAND, across_y)
            window = make_box(along_low - REACH, along_high + REACH, low[3] - REACH, high[2] + REACH, across_y)
            joints.append((name_a, name_b, gap, band, window))
    return joints


def marker_box(item):
    box = None
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge", "path", "text"):
            if getattr(value, "is_" + kind)():
                shape = getattr(value, kind)()
                shape_box = shape if kind == "box" else shape.bbox()
                box = shape_box if box is None else box + shape_box
                break
    return box


def run_deck(deck, gds, cell, report, log, threads):
    command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={gds}", "-rd", f"topcell={cell}",
               "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", f"threads={threads}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    return status


def judge(report, band, window):
    """Judged markers by rule, how many of them touch the joint, and the number at the cut's
    edges. A marker with no place is judged."""
    database = pya.ReportDatabase("")
    database.load(report)
    inner = window.enlarged(-EDGE, -EDGE)
    judged = {}
    at_joint = 0
    at_edges = 0
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = marker_box(item)
        if box is not None and not box.inside(inner):
            at_edges += 1
            continue
        judged.setdefault(rule, []).append(box)
        if box is None or box.overlaps(band) or box.touches(band):
            at_joint += 1
    return judged, at_joint, at_edges


def check(gds, work, top_name, expect, threads):
    for path in [gds] + list(DECKS.values()):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if failures:
        return []
    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"no cell {top_name} in {gds}")
        return []
    macros = []
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if cell_name.startswith(SRAM_PREFIX):
            macros.append((f"{cell_name} at ({instance.dcplx_trans.disp.x:.3f}, {instance.dcplx_trans.disp.y:.3f})",
                           instance.dbbox()))
    print(f"{gds}: top cell {top.name}, {len(macros)} SRAMs", flush=True)
    if expect is not None and len(macros) != expect:
        fail(f"{len(macros)} SRAMs in {gds}, {expect} expected")
    joints = joints_of(macros)
    if not joints:
        fail("no joint between SRAMs found, so nothing was judged")
        return []

    jobs = []
    for number, (name_a, name_b, gap, band, window) in enumerate(joints, 1):
        cut = layout.clip(top.cell_index(), window)
        cut_name = f"JOINT_{number}"
        layout.cell(cut).name = cut_name
        path = os.path.join(work, f"joint_{number}.gds")
        options = pya.SaveLayoutOptions()
        options.add_cell(cut)
        layout.write(path, options)
        print(f"joint {number}: {name_a} and {name_b}, {gap:.3f} um apart; judged {band}, cut {window}",
              flush=True)
        for deck in DECKS:
            jobs.append((number, deck, path, cut_name, band, window))

    def one(job):
        number, deck, path, cut_name, band, window = job
        report = os.path.join(work, f"joint_{number}_{deck}.lyrdb")
        log = os.path.join(work, f"joint_{number}_{deck}.log")
        status = run_deck(deck, path, cut_name, report, log, threads)
        return job, status, report, log

    results = []
    with ThreadPoolExecutor(max_workers=max(1, 8 // threads)) as pool:
        for job, status, report, log in pool.map(one, jobs):
            number, deck, path, cut_name, band, window = job
            if status != 0 or not os.path.isfile(report):
                fail(f"joint {number}: the {deck} deck ended with status {status}"
                     f"{'' if os.path.isfile(report) else ' and wrote no report'} (see {log})")
                continue
            with open(log, encoding="utf-8", errors="replace") as text:
                if "completed in" not in text.read():
                    fail(f"joint {number}: the {deck} deck's log {log} does not say it completed")
                    continue
            judged, at_joint, at_edges = judge(report, band, window)
            results.append((number, deck, judged))
            count = sum(len(boxes) for boxes in judged.values())
            rules = ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(judged.items())) or "none"
            print(f"joint {number}, {deck} deck: {count} markers judged ({rules}), {at_joint} of them at the "
                  f"joint; {at_edges} within {EDGE} um of the cut's edges, not judged", flush=True)
            for rule, boxes in sorted(judged.items()):
                for box in boxes[:3]:
                    where = "no place given" if box is None else f"({box.center().x:.3f}, {box.center().y:.3f})"
                    print(f"  {rule} at {where}", flush=True)
            if count:
                fail(f"joint {number}: {count} markers of the {deck} deck ({rules})")
    return results


def selftest_gds(path):
    """The kit's SRAMs in back-to-back pairs with no space between them, as a bad input."""
    sram_dir = os.path.join(KIT, "libs.ref/sg13g2_sram/gds")
    layout = pya.Layout()
    top = layout.create_cell("ABUTTED")
    x = 0.0
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"):
        layout.read(os.path.join(sram_dir, f"{name}.gds"))
        cell = layout.cell(name)
        width = cell.dbbox().width()
        height = cell.dbbox().top
        # R0 below, MX above: the two edges at y = height meet, as the floorplan's pairs
        # did before they stood a row apart.
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DTrans.R0, x, 0)))
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DTrans.M0, x, 2 * height)))
        x += width + 100
    options = pya.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(path, options)


work = setting("work")
if not work:
    print("FAIL: no work folder given (-rd work=DIR)")
    sys.exit(1)
# The decks open their report relative to the GDS's folder, so every path is absolute.
work = os.path.abspath(work)
os.makedirs(work, exist_ok=True)
threads = int(setting("threads", "2"))
if setting("selftest"):
    bad = os.path.join(work, "abutted.gds")
    selftest_gds(bad)
    results = check(bad, work, "ABUTTED", 4, threads)
    caught = sorted({number for number, deck, judged in results if judged})
    stopped = [message for message in failures if "markers of the" not in message]
    print(f"selftest: the check failed on joints {caught} of 2 abutted pairs")
    if stopped or caught != [1, 2]:
        print("SELFTEST FAIL: the check did not fail on every abutted pair, or could not run")
        sys.exit(1)
    print("SELFTEST PASS: the check fails on abutted SRAM pairs")
    sys.exit(0)

gds = setting("gds")
if not gds:
    print("FAIL: no GDS given (-rd gds=FILE)")
    sys.exit(1)
expect = setting("expect")
check(os.path.abspath(gds), work, setting("top"), int(expect) if expect else None, threads)
if failures:
    print(f"MACRO JOINTS FAIL: {len(failures)} failures")
    sys.exit(1)
print("MACRO JOINTS PASS: no marker of either deck in any joint's window")
sys.exit(0)
