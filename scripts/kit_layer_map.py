# The kit's layer map, shared by the GDS scripts

import os
import re
import xml.etree.ElementTree as ElementTree


class CheckError(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's layer map can't be found")


# The layer properties file names every drawn layer of the kit, and the
# technology file adds the names that its LEF/DEF reader gives (DIEAREA on
# 235/0 among them). Both are read, and the first name found stands.
def read_layer_map(folder=None):
    folder = folder or platform_dir()
    names = {}
    properties = os.path.join(folder, "KLayout", "asap7.lyp")
    technology = os.path.join(folder, "KLayout", "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CheckError(f"no layer map file {path}")

    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)\s*/\s*(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    for text in ElementTree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    if not names:
        raise CheckError(f"no layer names in {properties} or {technology}")
    return names


def parse_layer(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        raise CheckError(f"'{text}' is no layer; write it as LAYER/DATATYPE, such as 31/0")
    return int(match.group(1)), int(match.group(2))
