"""Design description of a release exported from its commit, for sign-off
from the project root.

The release's own description names its RTL, bench, cases, specification
and model relative to its own tree; here each is prefixed with the folder
that the commit was exported to, so that sign-off reads the released files
and not the current ones.

    python3 scripts/export_design.py build/releases/occ4/src designs/occ4.json > design.json
"""

import json
import os
import sys


def prefixed(value, folder, tops):
    if isinstance(value, str):
        head = value.split("/", 1)[0]
        return os.path.join(folder, value) if head in tops and not os.path.isabs(value) else value
    if isinstance(value, list):
        return [prefixed(item, folder, tops) for item in value]
    if isinstance(value, dict):
        return {key: prefixed(item, folder, tops) for key, item in value.items()}
    return value


def main():
    folder, source = sys.argv[1:]
    tops = {name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)) and name != "build"}
    design = json.load(open(os.path.join(folder, source)))
    json.dump(prefixed(design, folder, tops), sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
