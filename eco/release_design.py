#!/usr/bin/env python3
# Design description of a patched copy

import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))


# Point the sources, model and cases at the copy
def in_copy(path):
    return f"{copy}/{path}"


design["files"] = [in_copy(path) for path in design["files"]]
design["model"] = in_copy(design["model"])
bench = design["bench"]
bench["files"] = [in_copy(path) for path in bench["files"]]
bench["data"] = [in_copy(path) for path in bench["data"]]

# Give every run the copy's cases, since the testbench reads tests/cases by default
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases" for args in bench["plusargs"]]

json.dump(design, open(target, "w"), indent=2)
print(f"{target}: {len(design['files'])} RTL files and {len(bench['plusargs'])} runs from {copy}")
