"""Design description of a rebuilt release, for sign-off from the project root.

The release's own description names its files under build/eco/, which lie
in the release's build folder here, and predates the bench define that the
testbench now needs for its rate rules, so the define is added.

    python3 scripts/release_design.py build/eco/design.json FOLDER/ OCC_TB_BANKS=8 > design.json
"""

import json
import sys


def main():
    source, folder, *defines = sys.argv[1:]
    text = open(source).read().replace('"build/eco/', '"' + folder)
    design = json.loads(text)
    bench = design["bench"]
    bench["defines"] = list(dict.fromkeys(bench.get("defines", []) + defines))
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
