#!/usr/bin/env python3
# ============================================================================
# test_clock_gate_views.py : clock gate view writer on small kits
# ============================================================================
"""Writes small kit folders of the nine sequential Liberty files, once as
the kit has them and then with one fault each, and expects the writer to
correct the first and refuse every other without writing a file."""

import gzip
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
from clock_gate_views import LIBRARIES  # noqa: E402

SCRIPT = HERE / "clock_gate_views.py"
ENABLED = 'when : "(ENA) + (!ENA * SE)";'


def gate(enabled_when=ENABLED):
    return f"""\
  cell (ICGx1_TEST) {{
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {{ \\
      table : "L L L : - : L ,\\
               H - - : - : N "; }}
    pin (GCLK) {{
      clock_gate_out_pin : true;
      direction : output;
      timing () {{
        related_pin : "CLK";
        timing_type : combinational_rise;
        cell_rise (scalar) {{
          values ("10");
        }}
      }}
      timing () {{
        related_pin : "CLK";
        timing_type : combinational_fall;
        {enabled_when}
        cell_fall (scalar) {{
          values ("12");
        }}
      }}
      timing () {{
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {{
          values ("12");
        }}
      }}
    }}
    pin (CLK) {{
      clock_gate_clock_pin : true;
      direction : input;
    }}
    pin (ENA) {{
      clock_gate_enable_pin : true;
      direction : input;
    }}
    pin (SE) {{
      clock_gate_test_pin : true;
      direction : input;
    }}
  }}
"""


FLOP = """\
  cell (DFFx1_TEST) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
"""


def library(cells):
    return 'library (test) {\n  time_unit : "1ps";\n' + cells + "}\n"


def kit(folder, odd=None, odd_text="", compress=False, leave_out=None):
    folder.mkdir()
    for name in LIBRARIES:
        if name == leave_out:
            continue
        text = odd_text if name == odd else library(FLOP + gate())
        if compress:
            with gzip.open(folder / f"{name}.gz", "wt") as stream:
                stream.write(text)
        else:
            (folder / name).write_text(text)
    return folder


def run(kit_folder, output):
    result = subprocess.run([sys.executable, str(SCRIPT), str(kit_folder), str(output)],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        odd = LIBRARIES[4]
        cases = {
            "the kit's form": (0, kit(scratch / "good")),
            "the kit's form, compressed": (0, kit(scratch / "compressed", compress=True)),
            "a file without a clock gate": (1, kit(scratch / "no_gate", odd, library(FLOP))),
            "a gate already corrected": (1, kit(scratch / "corrected", odd, library(gate("")))),
            "an unexpected condition": (1, kit(scratch / "condition", odd, library(gate('when : "(ENA)";')))),
            "a missing file": (1, kit(scratch / "missing", leave_out=odd)),
            "unbalanced braces": (1, kit(scratch / "braces", odd, library(gate())[:-2])),
            "a group on one line": (1, kit(scratch / "one_line", odd,
                                           library(gate().replace("pin (CLK) {\n", "pin (CLK) { }\n  pin (X) {\n")))),
        }
        for name, (expected, folder) in cases.items():
            output = scratch / f"{folder.name}_out"
            status, lines = run(folder, output)
            written = sorted(path.name for path in output.glob("*")) if output.exists() else []
            good = status == expected and (written == sorted(LIBRARIES) if expected == 0 else not written)

            # Exactly one line, the enabled arc's condition, goes
            if good and expected == 0:
                before = library(FLOP + gate()).splitlines()
                after = (output / odd).read_text().splitlines()
                good = [line for line in before if line.strip() != ENABLED] == after \
                    and len(before) == len(after) + 1
            print(f"test_clock_gate_views: {name}: exit {status}, expected {expected}  "
                  f"{'ok' if good else 'WRONG'}")
            if expected:
                print(f"    {lines[-1] if lines else '(no message)'}")
            if not good:
                failures.append(name)

        status, lines = run(cases["the kit's form"][1], cases["the kit's form"][1])
        print(f"test_clock_gate_views: output in the kit folder: exit {status}, expected 1  "
              f"{'ok' if status == 1 else 'WRONG'}")
        if status != 1:
            failures.append("output in the kit folder")

    total = len(cases) + 1
    print(f"{total - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
