#!/usr/bin/env python3
# ============================================================================
# test_eco_route_check.py : route check of the ECO on small reports
# ============================================================================

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).with_name("eco_route_check.py")

REPORT = """violation type: Lef58EolKeepOut
\tsrcs: net:eco_net_22 net:eco_net_23
\tbbox = (194.9270, 136.7280) - (194.9530, 136.7280) on Layer M2
violation type: Lef58SpacingEndOfLine
\tsrcs: net:eco_net_22 net:eco_net_23
\tbbox = (194.9270, 136.7280) - (194.9530, 136.7460) on Layer M2
"""

CHANGES = {"spares": [
    {"spare": "spare_c84_5", "cell": "AO21x1_ASAP7_75t_R", "x_um": 195.210, "y_um": 137.565},
    {"spare": "spare_c84_6", "cell": "AO22x1_ASAP7_75t_R", "x_um": 194.967, "y_um": 136.755},
    {"spare": "spare_c84_7", "cell": "OA21x2_ASAP7_75t_R", "x_um": 194.967, "y_um": 137.835},
    {"spare": "spare_c90_1", "cell": "INVx1_ASAP7_75t_R", "x_um": 190.000, "y_um": 130.000},
], "connections": [
    {"instance": "spare_c84_5", "pin": "Y", "net": "eco_net_22"},
    {"instance": "spare_c84_6", "pin": "B1", "net": "eco_net_22"},
    {"instance": "spare_c84_6", "pin": "B2", "net": "eco_net_23"},
    {"instance": "spare_c84_7", "pin": "Y", "net": "eco_net_23"},
    {"instance": "u_regs.x", "pin": "A", "net": "eco_net_23"},
    {"instance": "spare_c90_1", "pin": "A", "net": "_11075_"},
]}


class RouteCheck(unittest.TestCase):
    def run_check(self, report, listed=None, swapped=None, remapped=None):
        folder = Path(tempfile.mkdtemp())
        (folder / "drc.rpt").write_text(report)
        (folder / "changes.json").write_text(json.dumps(CHANGES))
        if listed is not None:
            (folder / "avoid.txt").write_text(listed)
        if swapped is not None:
            (folder / "swaps.txt").write_text(swapped)
        if remapped is not None:
            (folder / "remaps.txt").write_text(remapped)
        result = subprocess.run([sys.executable, str(SCRIPT), "--drc", str(folder / "drc.rpt"),
                                 "--changes", str(folder / "changes.json"), "--avoid", str(folder / "avoid.txt"),
                                 "--swaps", str(folder / "swaps.txt"), "--remaps", str(folder / "remaps.txt")],
                                capture_output=True, text=True)
        avoid = folder / "avoid.txt"
        swaps = folder / "swaps.txt"
        return result, avoid.read_text() if avoid.exists() else None, swaps.read_text() if swaps.exists() else None

    def test_clean_route_passes(self):
        result, avoid, swaps = self.run_check("")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIsNone(avoid)
        self.assertIsNone(swaps)

    def test_violations_first_swap_symmetric_inputs(self):
        result, avoid, swaps = self.run_check(REPORT)
        self.assertEqual(result.returncode, 1)
        self.assertEqual(swaps.split(), ["spare_c84_6", "B1", "B2"])
        self.assertIsNone(avoid)

    def test_a_violation_type_of_two_words_is_read(self):
        report = REPORT.replace("violation type: Lef58EolKeepOut", "violation type: Corner Spacing")
        result, _avoid, swaps = self.run_check(report)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertNotIn("unread line", result.stdout + result.stderr)
        self.assertEqual(swaps.split(), ["spare_c84_6", "B1", "B2"])

    def test_violations_after_the_swap_tie_one_input(self):
        result, avoid, _swaps = self.run_check(REPORT, swapped="spare_c84_6 B1 B2\n")
        self.assertEqual(result.returncode, 1)
        self.assertIsNone(avoid)
        self.assertIn("keep one input tied", result.stdout)

    def test_violations_after_swap_and_tie_leave_the_spare_out(self):
        result, avoid, _swaps = self.run_check(REPORT, swapped="spare_c84_6 B1 B2\n", remapped="spare_c84_6 B1 B2\n")
        self.assertEqual(result.returncode, 1)
        self.assertEqual(avoid.split(), ["spare_c84_6"])

    def test_spares_tried_already_fail(self):
        result, _avoid, _swaps = self.run_check(REPORT, "spare_c84_6\n", "spare_c84_6 B1 B2\n", "spare_c84_6 B1 B2\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("tried already", result.stdout)

    def test_unread_line_fails(self):
        result, _avoid, _swaps = self.run_check(REPORT + "something else\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("unread line", result.stderr)


if __name__ == "__main__":
    unittest.main()
