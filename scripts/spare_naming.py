import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# the flow's settings come through make's environment; outside make they are
# read from the configuration itself
def setting(name):
    if os.environ.get(name):
        return os.environ[name]
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        text = re.sub(r"\\\n", " ", config.read())
    match = re.search(rf"^{name}\s*[:?]?=(.*)$", text, re.MULTILINE)
    if not match or not match.group(1).strip():
        raise KeyError(f"setting {name} is neither in the environment nor in flow/config.mk")
    return match.group(1).strip()


with open(os.path.join(ROOT, "flow", "spare_names.txt")) as names:
    NAMES = dict(line.split(None, 1) for line in names.read().splitlines() if line.strip())

KINDS = dict(item.split(":") for item in setting("SPARE_CELLS").split())
TIE_KIND = NAMES["tie_kind"]
TIE_MASTER, TIE_PIN = setting("SPARE_TIE").split(":")
ISLAND_CELLS = {TIE_KIND: TIE_MASTER, **KINDS}

CELL_NAME = re.compile("^" + re.escape(NAMES["cell"]).replace("%s", r"(\d+)", 1).replace(
    "%s", "(" + "|".join(re.escape(kind) for kind in ISLAND_CELLS) + ")", 1) + "$")


def island_tag(island):
    return NAMES["island"] % island


def cell_name(island, kind):
    return NAMES["cell"] % (island_tag(island), kind)


def tie_net_name(island):
    return NAMES["tie_net"] % island_tag(island)


def parse(name):
    match = CELL_NAME.match(name)
    if not match or cell_name(int(match.group(1)), match.group(2)) != name:
        return None
    return int(match.group(1)), match.group(2)
