#!/usr/bin/env python3
# ============================================================================
# test_merge_views.py : merge of functional and shift views
# ============================================================================
"""Writes a small functional and shift view of one block into a temporary
folder, merges them, checks the merged groups, and expects every broken
input to be refused without an output."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
MERGE = SCRIPTS / "merge_views.py"
sys.path.insert(0, str(SCRIPTS))
import merge_views  # noqa: E402

FUNC = """/* generated-by: timing model writer */
library (block_SS_func) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  define (same_signal, pin, string);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40");
    index_2("0,10,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80");
    index_2("0.5,4,16");
  }
  cell (block) {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("30,31,32",\\
 "33,34,35",\\
 "36,37,38");
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[0]") {
      capacitance : 1.3;
      timing() {
        related_pin : "lane_clk";
        timing_type : setup_falling;
        rise_constraint(template_1) {
 values("-5,-4,-3", "-2,-1,0", "1,2,3");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_falling;
        rise_constraint(template_1) {
 values("7,7,7", "7,7,7", "7,7,7");
        }
      }
    }
    }
    pin("scan_out[0]") {
      direction : output;
      same_signal : "0";
      capacitance : 0.1;
    }
  }
}
"""

SHIFT = """/* generated-by: timing model writer */
library (block_SS_shift) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  define (same_signal, pin, string);
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 10, 40");
    index_2("0, 10, 40");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80");
    index_2("0.1,4,16");
  }
  cell (block) {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[0]") {
      timing() {
        related_pin : "core_clk";
        timing_type : hold_falling;
        rise_constraint(template_7) {
 values("9,9,9", "9,9,9", "9,9,9");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_falling;
        rise_constraint(template_7) {
 values("-8,-8,-8", "-8,-8,-8", "-8,-8,-8");
        }
      }
    }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.1;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_8) {
 values("10,11,12", "13,14,15", "16,17,18");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_8) {
 values("20,21,22", "23,24,25", "26,27,28");
        }
      }
    }
  }
}
"""

# Each broken shift view or pair of views, and the text of the refusal
BROKEN = {
    "a missing semicolon": (FUNC, SHIFT.replace('timing_type : setup_falling;', 'timing_type : setup_falling'),
                            "expected ';'"),
    "an unclosed group": (FUNC, SHIFT.rstrip().rstrip("}"), "unexpected end of file"),
    "text the reader does not know": (FUNC, SHIFT.replace("cell (block)", "cell (block) ?"), "expected ';' or '{'"),
    "no output arc on scan_out": (FUNC, SHIFT.replace("rising_edge", "combinational"),
                                  "has no rising_edge or falling_edge group"),
    "no setup check on scan_in": (FUNC, SHIFT.replace("setup_falling", "hold_rising"),
                                  "has no setup_rising or setup_falling group"),
    "a scan pin only in one view": (FUNC, SHIFT.replace('pin("scan_out[0]")', 'pin("test_out")'),
                                    "scan pins differ"),
    "an undefined template": (FUNC, SHIFT.replace("cell_rise(template_8)", "cell_rise(template_9)"),
                              "template template_9 is not defined"),
    "views of different corners": (FUNC, SHIFT.replace("nom_voltage : 0.63", "nom_voltage : 0.77"),
                                   "nom_voltage differs"),
    "a second cell": (FUNC.replace("  cell (block) {", "  cell (other) {\n  }\n  cell (block) {"), SHIFT,
                      "2 cells"),
}


def run(folder, func, shift):
    (folder / "func.lib").write_text(func)
    (folder / "shift.lib").write_text(shift)
    output = folder / "merged.lib"
    if output.exists():
        output.unlink()
    result = subprocess.run([sys.executable, str(MERGE), "--func", str(folder / "func.lib"),
                             "--shift", str(folder / "shift.lib"), "--output", str(output),
                             "--library-name", "block_SS"],
                            capture_output=True, text=True)
    return result, output


def groups_of(pin):
    return [(g.value("related_pin"), g.value("timing_type"), g.value("sdf_cond"),
             [t.name for t in g.groups()]) for g in pin.groups("timing")]


def check_merged(path):
    """Problems found in the merged view, if any."""
    problems = []
    header = path.read_text().split("*/")[0]
    if not header.startswith("/* Generated by scripts/merge_views.py from ") \
            or "func.lib" not in header or "shift.lib" not in header:
        problems.append("the first lines do not name the generator and both inputs")
    view = merge_views.View(str(path))
    library, pins, templates = view.library, view.pins, view.templates

    if library.name != "block_SS":
        problems.append(f"library is named {library.name}")
    expected_in = [("lane_clk", "setup_falling", None, ["template_1"]),
                   ("core_clk", "hold_falling", None, ["template_1"]),
                   ("core_clk", "setup_falling", None, ["template_1"])]
    if groups_of(pins["scan_in[0]"]) != expected_in:
        problems.append(f"scan_in[0] groups {groups_of(pins['scan_in[0]'])}")
    kept = pins["scan_in[0]"].groups("timing")[1].groups()[0].children[0].args[0].text
    if "7,7,7" not in kept:
        problems.append("the functional hold check was replaced")
    expected_out = [("core_clk", "rising_edge", "1'b1", ["shift_template_8"]),
                    ("core_clk", "rising_edge", None, ["shift_template_8"])]
    if groups_of(pins["scan_out[0]"]) != expected_out:
        problems.append(f"scan_out[0] groups {groups_of(pins['scan_out[0]'])}")
    if pins["scan_out[0]"].attribute("same_signal") is not None:
        problems.append("scan_out[0] is still marked constant")
    if sorted(templates) != ["shift_template_8", "template_1", "template_2"]:
        problems.append(f"templates {sorted(templates)}")
    elif templates["shift_template_8"].children[3].args[0].text != '"0.1,4,16"':
        problems.append("shift_template_8 lost its indices")
    if groups_of(pins["data_out"]) != [("core_clk", "rising_edge", None, ["template_2"])]:
        problems.append("data_out changed")
    return problems


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        result, output = run(folder, FUNC, SHIFT)
        problems = [f"exit {result.returncode}: {result.stderr.strip()}"] if result.returncode else []
        if not problems:
            problems = check_merged(output)
        print(f"test_merge_views: merge of good views: {'; '.join(problems) or 'ok'}")
        if problems:
            failures.append("merge of good views")

        # The merged view must take the same merge again without change
        if not problems:
            merged = output.read_text()
            result, output = run(folder, merged.split("*/\n", 1)[1], SHIFT)
            again = output.read_text().split("*/\n", 1)[1] if result.returncode == 0 else None
            same = again == merged.split("*/\n", 1)[1]
            print(f"test_merge_views: merge of a merged view: {'ok' if same else 'WRONG'}")
            if not same:
                failures.append("merge of a merged view")

        for name, (func, shift, message) in BROKEN.items():
            result, output = run(folder, func, shift)
            refused = result.returncode == 1 and not output.exists() and message in result.stderr
            print(f"test_merge_views: {name}: exit {result.returncode}, "
                  f"{result.stderr.strip() or 'no message'}  {'ok' if refused else 'WRONG'}")
            if not refused:
                failures.append(name)

    if failures:
        print(f"test_merge_views: FAIL ({', '.join(failures)})")
        return 1
    print("test_merge_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
