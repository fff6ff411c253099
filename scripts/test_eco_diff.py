#!/usr/bin/env python3
"""The change's shape and net count against spoilt copies of a small DEF."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

LEF = """VERSION 5.8 ;
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12
END LIBRARY
"""

BASE = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 site 0 0 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u1 INVx1 + PLACED ( 1000 1000 ) N ;
    - u2 INVx1 + PLACED ( 3000 1000 ) N ;
    - spare_00_inv_0 INVx1 + FIXED ( 5000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 100 1000 ) ( 1000 * )
      NEW M1 ( 1000 1000 ) VIA12 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1100 ) ( 3000 * ) ;
    - spare_00_low ( spare_00_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def run(base, changed, touched):
    with tempfile.TemporaryDirectory() as work:
        paths = {}
        for name, text in (("base.def", base), ("changed.def", changed), ("tech.lef", LEF),
                           ("touched.txt", "\n".join(touched) + "\n")):
            paths[name] = os.path.join(work, name)
            with open(paths[name], "w") as handle:
                handle.write(text)
        result = subprocess.run([sys.executable, os.path.join(HERE, "eco_diff.py"), "--base", paths["base.def"],
                                 "--changed", paths["changed.def"], "--lef", paths["tech.lef"],
                                 "--touched", paths["touched.txt"], "--report", os.path.join(work, "report.txt")],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def main():
    rerouted = BASE.replace("+ ROUTED M2 ( 1000 1100 ) ( 3000 * ) ;", "+ ROUTED M2 ( 1000 1200 ) ( 3000 * ) ;")
    cases = [
        ("unchanged", BASE, [], True),
        ("touched net rerouted", rerouted, ["n1"], True),
        ("untouched net rerouted", rerouted, [], False),
        ("cell moved", BASE.replace("( 3000 1000 ) N", "( 3054 1000 ) N"), [], False),
        ("grid changed", BASE.replace("( 10000 0 ) ;", "( 9000 0 ) ;"), [], False),
        ("spare wired in, not listed", BASE.replace("( u1 Y ) ( u2 A )", "( u1 Y ) ( u2 A ) ( spare_00_inv_0 A )")
         .replace("- spare_00_low ( spare_00_inv_0 A ) + USE SIGNAL ;", "- spare_00_low + USE SIGNAL ;"),
         ["n1"], False),
        ("no NETS section", BASE.replace("NETS 3 ;", "NET 3 ;"), [], False),
    ]
    failures = 0
    for name, changed, touched, should_pass in cases:
        status, output = run(BASE, changed, touched)
        passed = status == 0 and "PASS eco_diff" in output
        verdict = "ok" if passed == should_pass else "WRONG"
        if passed != should_pass:
            failures += 1
        print(f"{verdict:5} {name}: {'passed' if passed else 'failed'} (expected {'pass' if should_pass else 'fail'})")
        if passed != should_pass:
            print("      " + output.strip().replace("\n", "\n      "))
    print("PASS test_eco_diff" if failures == 0 else f"FAIL test_eco_diff: {failures} cases")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
