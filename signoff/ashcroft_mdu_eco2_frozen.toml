# ==============================================================================
# ashcroft_mdu_eco2_frozen.toml
# Frozen layout of ECO 2 against release 1.2
# ==============================================================================

# Written by make update-eco2-frozen from the cells that the ECO removes;
# do not edit.
#
# Added cells and new clock sinks are no change of the kept items, and an
# except name that matches no change fails the check, so only the removed
# cells are listed. The ECO resizes and moves no cell of release 1.2.

[frozen]
start  = "build/ashcroft_mdu/results/asap7/ashcroft_mdu/eco1/5_eco1_repair.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Old cones of the sensor start, the conversion and request flops and the merge loop registers that ECO 2 changes, removed with them"
except = [
  "_39840_",
  "_39841_",
  "_39847_",
  "_39848_",
  "_39849_",
  "_39852_",
  "_39853_",
  "_39856_",
  "_39857_",
  "_39860_",
  "_39861_",
  "_39862_",
  "_39864_",
  "_39866_",
  "_39869_",
  "_39870_",
  "_39872_",
  "_39873_",
  "_46219_",
  "_46220_",
  "_46221_",
  "_46222_",
  "_46691_",
  "_46692_",
  "_46693_",
  "_46798_",
  "hold17226",
  "place12290",
  "wire14972",
  "wire14973",
]
