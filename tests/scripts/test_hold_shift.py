"""Hold shift report on small files, and its refusals."""

import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "hold_shift"


def run(*files):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "hold_shift.py"), *map(str, files)],
                          capture_output=True, text=True)


class HoldShift(unittest.TestCase):

    def test_shift(self):
        result = run(CASES / "grt.csv", CASES / "extracted.csv")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("endpoints in both: 2", result.stdout)
        # u_a moves by -16.0 ps and u_b by +2.0 ps
        self.assertIn("mean -7.0", result.stdout)
        self.assertIn("worst -16.0", result.stdout)

    def test_unparsed_line(self):
        result = run(CASES / "grt.csv", CASES / "unparsed.csv")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("line 3 unparsed", result.stderr)

    def test_no_common_endpoint(self):
        result = run(CASES / "grt.csv", CASES / "grt_only.csv")
        self.assertNotEqual(result.returncode, 0)

    def test_missing_header(self):
        result = run(CASES / "grt.csv", CASES / "no_header.csv")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no endpoint,slack_ps header", result.stderr)

    def test_missing_file(self):
        result = run(CASES / "grt.csv", CASES / "absent.csv")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("absent.csv is missing", result.stderr)


if __name__ == "__main__":
    unittest.main()
