"""Design sources"""
import json
import sys

# Print the RTL files of a design description, or with "bench" its bench's files and
# include folders as Verilator options
with open(sys.argv[1]) as description:
    design = json.load(description)
if len(sys.argv) > 2 and sys.argv[2] == "bench":
    print(" ".join([f"-I{folder}" for folder in design["bench"]["inc"]] + design["bench"]["files"]))
else:
    print(" ".join(design["files"]))
