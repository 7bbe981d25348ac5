import os

import odb

LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram7_128x64.lef",
]
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}


class LayoutError(Exception):
    pass


def load(def_path):
    platform = os.environ.get("PLATFORM_DIR") or os.path.expandvars("$FLOW_HOME/platforms/asap7")
    if not os.path.isfile(def_path):
        raise LayoutError(f"{def_path} is missing")
    db = odb.dbDatabase.create()
    for name in LEFS:
        path = os.path.join(platform, "lef", name)
        if not os.path.isfile(path):
            raise LayoutError(f"{path} is missing")
        odb.read_lef(db, path)
    chip = odb.read_def(db.getTech(), def_path)
    block = chip.getBlock() if chip else None
    if block is None:
        raise LayoutError(f"{def_path} holds no design")
    return db, block


def physical_kind(master):
    """taps, fillers or decaps for a cell without function, None for every other cell."""
    for prefix, kind in PHYSICAL.items():
        if master.getName().startswith(prefix):
            return kind
    if master.getType() == "CORE_WELLTAP":
        return "taps"
    if master.getType() == "CORE_SPACER":
        return "fillers"
    return None


def area(block, master):
    units = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / (units * units)
