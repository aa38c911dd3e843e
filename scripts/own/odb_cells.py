# Cell classes of a database
import os
import sys

import odb


# Stop with a message
def fail(check, message):
    print(f"{check}: FAIL {message}", flush=True)
    sys.exit(1)


# Read each DB[:COUNT] argument
def databases(check, arguments):
    if not arguments:
        fail(check, "no database given")
    result = []
    for argument in arguments:
        path, _, count = argument.partition(":")
        if not os.path.isfile(path):
            fail(check, f"no database {path}")
        print(f"{check}: reading {path}", flush=True)
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            fail(check, f"{path} holds no design")
        result.append((path, chip.getBlock(), int(count or 1)))
    return result


# Give a master's area in um2
def area_um2(block, master):
    scale = block.getDbUnitsPerMicron()
    return (master.getWidth() / scale) * (master.getHeight() / scale)


# Sort one instance into macro, physical or logic
def kind(master):
    if master.isBlock() or master.getType().startswith("BLOCK"):
        return "macro"
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.getType().startswith("ENDCAP"):
        return "physical"
    if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
        return "physical"
    return "logic"
