"""Patched copy of the project for an ECO."""

import argparse
import json
import os
import shutil
import subprocess
import sys

# What the patched copy holds: the sources, their tests and the scripts that build and check them
COPIED = ["rtl", "tb", "model", "tests", "tools", "scripts", "flow", "constraints", "designs", "design.json", "Makefile"]

# Layouts and sign-off runs that the copy sees as its own, under the names of release 1.1
LINKS = {
    "lcs_part": "lcs_part",
    "lcs_top": "lcs_top_eco",
    "signoff/lcs_part": "signoff/lcs_part",
    "signoff/lcs_top": "signoff/lcs_top_eco",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="folder of the ECO's patches")
    parser.add_argument("--out", required=True, help="folder of the patched copy, under build/")
    parser.add_argument("--design", required=True, help="design description for sign-off from the project's root")
    options = parser.parse_args()

    patches = sorted(os.path.join(options.eco, name) for name in os.listdir(options.eco) if name.endswith(".patch"))
    if not patches:
        sys.exit(f"eco_source: no patches in {options.eco}")

    # Copy the project afresh
    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    os.makedirs(options.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(options.out, name), symlinks=True)
        else:
            shutil.copy2(name, os.path.join(options.out, name))
    print(f"eco_source: copied {', '.join(COPIED)} to {options.out}")

    # Apply the patches in order; any fuzz or reject stops the copy
    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d", options.out],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco_source: {patch} does not apply")
        print(f"eco_source: applied {patch}")

    # Build folder of the copy, with links to the layouts and runs it checks
    build = os.path.join(options.out, "build")
    for name, target in LINKS.items():
        link = os.path.join(build, name)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        depth = os.path.relpath("build", os.path.dirname(link))
        os.symlink(os.path.join(depth, target), link)
    print(f"eco_source: {build} links {', '.join(f'{name} to build/{target}' for name, target in LINKS.items())}")

    # Design description for sign-off, with the copy's paths seen from the project's root
    with open(os.path.join(options.out, "design.json")) as handle:
        design = json.load(handle)
    prefix = os.path.relpath(options.out)

    def moved(path):
        return os.path.join(prefix, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    with open(options.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: wrote {options.design}")


if __name__ == "__main__":
    main()
