#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sim_filelist.py
# Simulation file list of a level from its design description
# ----------------------------------------------------------------------

import argparse
import json

# Models that stand in for macros and kit cells in the project's own runs
MODELS = [
    "views/droop_temp_sensor/droop_temp_sensor_pkg.sv",
    "views/droop_temp_sensor/droop_temp_sensor_model.sv",
    "views/fakeram_256x128/fakeram_256x128.v",
    "tb/cells/ICGx2_ASAP7_75t_R.sv",
]

# The frame-buffer SRAM's model follows the design's list of macros
SRAM_MODELS = {
    "fakeram7_64x256": "views/fakeram7_64x256/fakeram7_64x256.v",
    "fakeram7_256x256": "views/fakeram7_256x256/fakeram7_256x256.v",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="designs/NAME.json")
    parser.add_argument("bench", nargs="+", help="bench files, last")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # the sensor's ports-only stub gives way to its model
    sources = [path for path in design["files"] if not path.endswith("_stub.sv")]
    models = list(MODELS)
    for macro in design.get("macros", []):
        if macro in SRAM_MODELS:
            models.insert(3, SRAM_MODELS[macro])
    for path in models + sources + arguments.bench:
        print(path)


if __name__ == "__main__":
    main()
