#!/usr/bin/env python3
# Spare cell check on small damaged layouts

import argparse
import copy
import os
import re
import subprocess
import sys
import tempfile
import time

import numpy as np

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_cells.py")
SPARE_CELLS = ("INVx2:3 BUFx2:2 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 "
               "OAI22x1:1 XOR2x1:1 SDFHx1:2")
SUFFIX = "_ASAP7_75t_R"
TIE = "TIELOx1" + SUFFIX
INPUTS = {"INVx2": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
          "AND2x2": ["A", "B"], "OR2x2": ["A", "B"], "AOI21x1": ["A1", "A2", "B"], "OAI21x1": ["A1", "A2", "B"],
          "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"], "XOR2x1": ["A", "B"],
          "SDFHx1": ["CLK", "D", "SE", "SI"]}
WIDTHS = {"INVx2": 216, "BUFx2": 270, "BUFx4": 378, "NAND2x1": 324, "NOR2x1": 324, "AND2x2": 324, "OR2x2": 324,
          "AOI21x1": 432, "OAI21x1": 432, "AOI22x1": 540, "OAI22x1": 540, "XOR2x1": 648, "SDFHx1": 1350,
          "TIELOx1": 162}
SITE = 54
ROW_HEIGHT = 270
CORE_LEFT = 1080
CORE_BOTTOM = 1080
SITES = 2200
ROWS = 60
# Rows 20 to 39 are cut around a block from 50 um to 70 um, as the flow cuts them around the SRAMs
MACRO = (50000, 70000, 20, 40)
CLUSTER_X = (20000, 60000, 100000)
CLUSTER_ROWS = (15, 45)
LOGIC_CELLS = 6400
# Cases whose largest distance is also found by brute force, to hold the check's grid method to it
MEASURED = {"good layout", "gap of two clusters"}

started = time.time()


def progress(message):
    print(f"spare_cells_selftest: [{time.time() - started:5.1f} s] {message}", flush=True)


def good_layout():
    """A 120 um by 16 um block with six spare clusters, logic, fill and one macro"""
    layout = {"rows": [], "components": {}, "nets": {}}
    for row in range(ROWS):
        y = CORE_BOTTOM + row * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        if MACRO[2] <= row < MACRO[3]:
            left_sites = (MACRO[0] - CORE_LEFT) // SITE
            right_start = CORE_LEFT + ((MACRO[1] - CORE_LEFT + SITE - 1) // SITE) * SITE
            layout["rows"].append((f"ROW_{row}_1", CORE_LEFT, y, orient, left_sites))
            layout["rows"].append((f"ROW_{row}_2", right_start, y, orient,
                                   SITES - (right_start - CORE_LEFT) // SITE))
        else:
            layout["rows"].append((f"ROW_{row}", CORE_LEFT, y, orient, SITES))
    components = layout["components"]
    components["u_bank0.u_ram"] = ["fakeram_256x128", "FIXED", MACRO[0], CORE_BOTTOM + MACRO[2] * ROW_HEIGHT, "N"]

    # Place the logic, chained by signal nets, and some fill, decap and taps
    for index in range(LOGIC_CELLS):
        row = index % ROWS
        x = CORE_LEFT + (index // ROWS) * 10 * SITE
        components[f"u_logic_{index}"] = ["INVx1" + SUFFIX, "PLACED", x, CORE_BOTTOM + row * ROW_HEIGHT, "N"]
    for index in range(LOGIC_CELLS - 1):
        layout["nets"][f"sig_{index}"] = [(f"u_logic_{index}", "Y"), (f"u_logic_{index + 1}", "A")]
    for index, master in enumerate(["FILLER", "FILLERxp5", "DECAPx10", "DECAPx2", "TAPCELL"] * 40):
        components[f"FILLER_{index}"] = [master + SUFFIX, "PLACED", CORE_LEFT, CORE_BOTTOM, "N"]

    # Place each cluster in one row, its cells abutted, and tie every input to one of its two ties
    entries = [(word.split(":")[0], int(word.split(":")[1])) for word in SPARE_CELLS.split()]
    cluster = 0
    for row in CLUSTER_ROWS:
        for centre in CLUSTER_X:
            tag = f"{cluster:02d}"
            cells = [(TIE.split("_")[0], index) for index in range(2)]
            cells += [(master, index) for master, count in entries for index in range(count)]
            x = CORE_LEFT + ((centre - sum(WIDTHS[master] for master, _ in cells) // 2 - CORE_LEFT) // SITE) * SITE
            y = CORE_BOTTOM + row * ROW_HEIGHT
            pins = []
            for master, index in cells:
                name = f"spare_{tag}_{master}{SUFFIX}_{index}"
                components[name] = [master + SUFFIX, "FIXED", x, y, "N" if row % 2 == 0 else "FS"]
                x += WIDTHS[master]
                pins += [(name, pin) for pin in INPUTS.get(master, [])]
            for index in range(2):
                tie = f"spare_{tag}_{TIE}_{index}"
                layout["nets"][f"spare_tie_{tag}_{index}"] = [(tie, "L")] + pins[index::2]
            cluster += 1
    return layout


def largest_distance(layout):
    """Largest distance from a sampled row point to the nearest spare cell, by brute force, in um"""
    boxes = []
    for name, (master, _, x, y, _) in layout["components"].items():
        if name.startswith("spare_"):
            boxes.append((x, y, x + WIDTHS[master.split("_")[0]], y + ROW_HEIGHT))
    boxes = np.array(boxes, dtype=float)
    largest = 0.0
    for _, x, y, _, sites in layout["rows"]:
        columns = np.arange(x, x + sites * SITE + 1, SITE, dtype=float)[:, None]
        across = np.maximum(np.maximum(boxes[None, :, 0] - columns, 0), columns - boxes[None, :, 2])
        for line in (y, y + ROW_HEIGHT / 2, y + ROW_HEIGHT):
            up = np.maximum(np.maximum(boxes[:, 1] - line, 0), line - boxes[:, 3])
            largest = max(largest, float((across + up[None, :]).min(axis=1).max()))
    return largest / 1000


def render(layout):
    """DEF text of a layout"""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN are ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 121000 18360 ) ;"]
    for name, x, y, orient, sites in layout["rows"]:
        lines.append(f"ROW {name} asap7sc7p5t {x} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(layout['components'])} ;")
    for name, (master, status, x, y, orient) in layout["components"].items():
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
              f"NETS {len(layout['nets'])} ;"]
    for name, pins in layout["nets"].items():
        text = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        lines.append(f"    - {name} {text} + USE SIGNAL")
        lines.append(f"      + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def unhook(layout, instance, pin):
    for pins in layout["nets"].values():
        if (instance, pin) in pins:
            pins.remove((instance, pin))


def remove_cluster(layout, tag):
    for name in [name for name in layout["components"] if name.startswith(f"spare_{tag}_")]:
        del layout["components"][name]
    for net in [net for net in layout["nets"] if net.startswith(f"spare_tie_{tag}_")]:
        del layout["nets"][net]


def use_spare(layout, spare, inputs, output):
    """Connect a spare as a metal-only ECO would: inputs off the ties onto signal nets, output driving a net"""
    for pin, net in inputs.items():
        unhook(layout, spare, pin)
        layout["nets"][net].append((spare, pin))
    unhook(layout, "u_logic_100", "A")
    layout["nets"][output[0]] = [(spare, output[1]), ("u_logic_100", "A")]


def cases():
    """Each case: name, layout, reference layout or None, options, expected verdict and text of the verdict"""
    good = good_layout()
    nand = f"spare_01_NAND2x1{SUFFIX}_0"
    result = [("good layout", good, good, ["--reference-nets"], "PASS", "")]

    layout = copy.deepcopy(good)
    layout["components"][nand][2] += 2 * SITE
    result.append(("moved spare", layout, good, [], "FAIL", "keeps the master, location"))

    layout = copy.deepcopy(good)
    layout["components"][nand][4] = "FN"
    result.append(("flipped spare", layout, good, [], "FAIL", "keeps the master, location"))

    layout = copy.deepcopy(good)
    layout["components"][f"spare_02_INVx2{SUFFIX}_1"][0] = "INVx2_ASAP7_75t_L"
    result.append(("Vt-swapped spare", layout, good, [], "FAIL", "master that its name gives"))

    layout = copy.deepcopy(good)
    layout["components"][f"spare_02_BUFx2{SUFFIX}_0"][0] = "BUFx4" + SUFFIX
    result.append(("resized spare", layout, good, [], "FAIL", "master that its name gives"))

    layout = copy.deepcopy(good)
    del layout["components"][nand]
    unhook(layout, nand, "A")
    unhook(layout, nand, "B")
    result.append(("removed spare", layout, None, [], "FAIL", "full spare set"))
    result.append(("removed spare against the reference", layout, good, [], "FAIL", "1 missing"))

    layout = copy.deepcopy(good)
    layout["components"][nand][1] = "PLACED"
    result.append(("spare not fixed", layout, None, [], "FAIL", "placed and fixed"))

    layout = copy.deepcopy(good)
    unhook(layout, nand, "A")
    layout["nets"]["sig_10"].append((nand, "A"))
    result.append(("spare input on a signal net", layout, None, [], "FAIL", "every spare input is on a tie"))

    layout = copy.deepcopy(good)
    unhook(layout, nand, "B")
    result.append(("spare input left open", layout, None, [], "FAIL", "every spare input is on a tie"))

    layout = copy.deepcopy(good)
    unhook(layout, nand, "A")
    layout["nets"]["spare_tie_03_0"].append((nand, "A"))
    result.append(("spare input on another cluster's tie", layout, None, [], "FAIL", "every spare input is on a tie"))

    layout = copy.deepcopy(good)
    layout["nets"]["spare_net"] = [(nand, "Y")]
    result.append(("spare output connected", layout, None, [], "FAIL", "every spare input is on a tie"))

    # A buffer inserted on a tie net, with the spares behind it
    layout = copy.deepcopy(good)
    layout["components"]["rebuffer1"] = ["BUFx2" + SUFFIX, "PLACED", 20000, 5130, "N"]
    moved = layout["nets"]["spare_tie_01_0"][1:]
    layout["nets"]["spare_tie_01_0"] = layout["nets"]["spare_tie_01_0"][:1] + [("rebuffer1", "A")]
    layout["nets"]["net_buffered"] = [("rebuffer1", "Y")] + moved
    result.append(("buffered tie net", layout, good, ["--reference-nets"], "FAIL", "every spare input is on a tie"))

    layout = copy.deepcopy(good)
    result.append(("tie fanout over its limit", layout, None, ["--max-tie-fanout", "16"], "FAIL",
                   "more than 16 loads"))

    layout = copy.deepcopy(good)
    remove_cluster(layout, "01")
    remove_cluster(layout, "04")
    result.append(("gap of two clusters", layout, None, [], "FAIL", "largest Manhattan distance"))

    layout = copy.deepcopy(good)
    for index in range(LOGIC_CELLS, 3 * LOGIC_CELLS):
        layout["components"][f"u_logic_{index}"] = ["INVx1" + SUFFIX, "PLACED", CORE_LEFT, CORE_BOTTOM, "N"]
    result.append(("share under 1%", layout, None, [], "FAIL", "of the counted cells"))

    layout = copy.deepcopy(good)
    for index in range(2000, LOGIC_CELLS):
        del layout["components"][f"u_logic_{index}"]
    layout["nets"] = {net: pins for net, pins in layout["nets"].items()
                      if not net.startswith("sig_") or int(net.split("_")[1]) < 1999}
    result.append(("share over 3%", layout, None, [], "FAIL", "of the counted cells"))

    # A used spare after a metal-only ECO
    eco = copy.deepcopy(good)
    use_spare(eco, nand, {"A": "sig_20", "B": "sig_30"}, ("eco_net_1", "Y"))
    result.append(("used spare after the ECO", eco, good, ["--state", "eco", "--reference-nets"], "PASS", ""))
    result.append(("used spare in the base state", eco, None, [], "FAIL", "every spare input is on a tie"))

    layout = copy.deepcopy(eco)
    unhook(layout, "u_logic_200", "A")
    layout["nets"]["spare_tie_01_1"].append(("u_logic_200", "A"))
    result.append(("tie net with a logic pin after the ECO", layout, good, ["--state", "eco"], "FAIL",
                   "no tie net holds a pin"))

    layout = copy.deepcopy(eco)
    unhook(layout, nand, "B")
    result.append(("used spare with an open input", layout, good, ["--state", "eco"], "FAIL",
                   "no input of a used spare is left open"))

    layout = copy.deepcopy(eco)
    spare = f"spare_04_OR2x2{SUFFIX}_1"
    unhook(layout, spare, "A")
    layout["nets"]["spare_tie_04_1"].append((spare, "A"))
    result.append(("unused spare moved to its other tie by the ECO", layout, good,
                   ["--state", "eco", "--reference-nets"], "FAIL", "unused spare has the driver"))

    layout = copy.deepcopy(eco)
    layout["components"][f"spare_05_SDFHx1{SUFFIX}_0"][2] += SITE
    result.append(("spare moved by the ECO", layout, good, ["--state", "eco"], "FAIL", "keeps the master, location"))
    return result


def main():
    parser = argparse.ArgumentParser(description="Run the spare cell check on small damaged layouts")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    lefs = [os.path.join(args.lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(args.lef_dir, "fakeram_256x128.lef"))
    for lef in lefs:
        if not os.path.exists(lef):
            print(f"spare_cells_selftest: FAIL no LEF {lef}")
            sys.exit(1)

    misses = []
    with tempfile.TemporaryDirectory(prefix="spare_cells_") as work:
        # Write the spare list as the settings hold it, over two lines
        settings = os.path.join(work, "settings.mk")
        words = SPARE_CELLS.split()
        with open(settings, "w") as text:
            text.write("# Spares\nexport SPARE_SLACK_FOR_AREA = 1\n"
                       f"export SPARE_CELLS = {' '.join(words[:6])} \\\n    {' '.join(words[6:])}\n"
                       "export SPARE_VT = R\nexport SPARE_TIE_CELL = TIELOx1\nexport SPARE_TIE_FANOUT = 24\n")
        common = [sys.executable, CHECK, "--settings", settings] + [word for lef in lefs for word in ("--lef", lef)]

        # Run each case
        for number, (name, layout, reference, options, verdict, text) in enumerate(cases()):
            path = os.path.join(work, f"case_{number}.def")
            with open(path, "w") as out:
                out.write(render(layout))
            command = common + [path] + options
            if reference is not None:
                reference_path = os.path.join(work, f"case_{number}_reference.def")
                with open(reference_path, "w") as out:
                    out.write(render(reference))
                command += ["--reference", reference_path]
            run = subprocess.run(command, capture_output=True, text=True, timeout=120)
            last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
            expected_code = 0 if verdict == "PASS" else 1
            good = (run.returncode == expected_code and last.startswith(f"spare_cells: {verdict}")
                    and text in last)
            progress(f"{'as expected' if good else 'WRONG'}: {name}: {last[:220]}")
            if not good:
                misses.append(name)
                print(run.stdout[-3000:] + run.stderr[-2000:])

            # Compare the reported distance with brute force
            if name in MEASURED:
                reported = re.search(r"nearest spare cluster is ([\d.]+) um", run.stdout)
                expected = largest_distance(layout)
                same = reported is not None and abs(float(reported.group(1)) - expected) < 0.0015
                progress(f"{'as expected' if same else 'WRONG'}: {name}: largest distance "
                         f"{reported.group(1) if reported else 'not reported'} um, brute force {expected:.3f} um")
                if not same:
                    misses.append(f"{name} distance")

        # Refuse settings without the spare list, and a DEF with an unread connection
        with open(settings, "w") as text:
            text.write("export SPARE_SLACK_FOR_AREA = 1\n")
        path = os.path.join(work, "case_good.def")
        with open(path, "w") as out:
            out.write(render(good_layout()))
        run = subprocess.run(common + [path], capture_output=True, text=True, timeout=120)
        good = run.returncode == 1 and "SPARE_CELLS is not set" in run.stdout
        progress(f"{'as expected' if good else 'WRONG'}: settings without SPARE_CELLS: {run.stdout.strip()[-160:]}")
        if not good:
            misses.append("settings without SPARE_CELLS")
        with open(path, "w") as out:
            out.write(render(good_layout()).replace("( u_logic_7 Y )", "( u_logic_7 Y + SYNTHESIZED )"))
        run = subprocess.run(common + ["--spare-cells", SPARE_CELLS, path], capture_output=True, text=True,
                             timeout=120)
        good = run.returncode == 1 and "unread connection" in run.stdout
        progress(f"{'as expected' if good else 'WRONG'}: unread net connection: {run.stdout.strip()[-160:]}")
        if not good:
            misses.append("unread net connection")

    if misses:
        print(f"spare_cells_selftest: FAIL {len(misses)} cases: {', '.join(misses)}")
        sys.exit(1)
    print("spare_cells_selftest: PASS")


if __name__ == "__main__":
    main()
