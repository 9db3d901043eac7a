#!/usr/bin/env python3
"""Writes the abstract LEF cases of the test into one folder."""

import os
import sys

HEADER = 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n'


def pin(name, direction, use, layer, rects):
    lines = [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;"]
    lines += [f"        RECT  {rect} ;" for rect in rects]
    return "\n".join(lines + ["    END", f"  END {name}"]) + "\n"


def macro(name, size=True, obstruction=True):
    text = f"\nMACRO {name}\n  FOREIGN {name} 0 0 ;\n  CLASS BLOCK ;\n"
    if size:
        text += "  SIZE 100 BY 60 ;\n"

    # Signal pins on the west and east edges, supply straps inside
    text += pin("data_in[0]", "INPUT", "SIGNAL", "Metal3", ["0 20.18 0.8 20.38"])
    text += pin("data_in[1]", "INPUT", "SIGNAL", "Metal3", ["0 22.7 0.8 22.9"])
    text += pin("END_flag", "OUTPUT", "SIGNAL", "Metal3", ["99.2 30.26 100 30.46"])
    text += pin("VDD", "INOUT", "POWER", "TopMetal1", ["20.1 3.56 22.3 56.9", "60.1 3.56 62.3 56.9"])
    text += pin("VSS", "INOUT", "GROUND", "TopMetal1", ["40.1 3.15 42.3 57.1", "80.1 3.15 82.3 57.1"])

    # Obstructions as write_abstract_lef -bloat_occupied_layers leaves them,
    # over the occupied extent only, plus a cut and a TopMetal2 layer that
    # the rewrite must drop
    if obstruction:
        text += "  OBS\n"
        for layer in ["Metal1", "Metal2", "Via2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
            text += f"    LAYER {layer} ;\n     RECT  0 0.275 100 59.45 ;\n"
        text += "  END\n"
    return text + f"END {name}\n"


def main():
    if len(sys.argv) != 2 or not os.path.isdir(sys.argv[1]):
        sys.stderr.write("make_case: give an existing folder\n")
        sys.exit(1)
    folder = sys.argv[1]
    cases = {
        "tiny.lef": HEADER + "# bloated abstract\n" + macro("tiny") + "END LIBRARY\n",
        "two.lef": HEADER + macro("tiny") + macro("tiny_open", obstruction=False) + "END LIBRARY\n",
        "no_macro.lef": HEADER + "END LIBRARY\n",
        "no_size.lef": HEADER + macro("tiny", size=False) + "END LIBRARY\n",
    }
    for name, text in cases.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    print(f"make_case: wrote {', '.join(cases)} in {folder}")


if __name__ == "__main__":
    main()
