import os
import shutil
import sys
from pathlib import Path

# stands in for the router session: the first round stops on a pin of the
# held net third, the next writes the prepared routed DEF
work = Path(os.environ["WORK"])
held = (work / "held.def").read_text()
nets = held[held.index("\nNETS "):]
if "    - third " not in nets:
    print(r"[ERROR DRT-1231] Pin spare_0_inv_0/A does not have access point")
    sys.exit(1)
shutil.copy(os.environ["ROUTED"], work / "routed.def")
Path(os.environ["DRC"]).write_text("")
