"""Design description of the hold sources"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of release 1.2")
    parser.add_argument("folder", help="folder that holds the patched rtl/ and model/")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    missing = []

    # Point the RTL and the model at the patched copies
    files = []
    for path in design["files"]:
        copy = os.path.join(arguments.folder, path)
        if not os.path.isfile(copy):
            missing.append(copy)
        files.append(copy)
    listed = set(files)
    rtl_folder = os.path.join(arguments.folder, "rtl")
    for name in sorted(os.listdir(rtl_folder)):
        copy = os.path.join(rtl_folder, name)
        if name.endswith(".sv") and copy not in listed:
            print(f"hold_design: {copy} is new, added after the listed files", flush=True)
            files.append(copy)
    design["files"] = files
    design["inc"] = [os.path.join(arguments.folder, path) for path in design.get("inc") or []]
    design["model"] = os.path.join(arguments.folder, design["model"])
    if not os.path.isfile(design["model"]):
        missing.append(design["model"])
    for path in missing:
        print(f"hold_design: FAIL {path} is missing", flush=True)
    if missing:
        return 1

    # Write the description beside the copies
    target = os.path.join(arguments.folder, "design.json")
    with open(target + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(target + ".new", target)
    print(f"hold_design: {len(files)} RTL files, model {design['model']}, bench {design['bench']['top']}",
          flush=True)
    print(f"hold_design: wrote {target}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
