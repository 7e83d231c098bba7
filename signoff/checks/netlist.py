# ============================================================================
# netlist.py
# Reader of the flat structural netlist
# ============================================================================

import re

DECLARATION = re.compile(r"(input|output|inout|wire)\b")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def read_netlist(path):
    """Instances of the one module of a flat netlist, as {name: (master, {pin: net})}."""
    text = open(path).read()
    statements = [statement.strip() for statement in text.split(";")]
    if not statements[0].startswith("module ") or statements[-1] != "endmodule":
        raise NetlistError(f"{path}: not one flat module")

    instances = {}
    for statement in statements[1:-1]:
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise NetlistError(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        if CONNECTION.sub("", body).strip(" \n,"):
            raise NetlistError(f"{path}: unparsed connections of {name}")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return instances
