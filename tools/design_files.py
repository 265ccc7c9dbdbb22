"""Design sources"""
import json
import sys

# Print the RTL files of a design description
with open(sys.argv[1]) as description:
    print(" ".join(json.load(description)["files"]))
