# ==============================================================================
# ashcroft_mdu_eco1_frozen.toml
# Frozen layout of ECO 1 against release 1.1
# ==============================================================================

# Written by make update-eco1-frozen from the cells that the ECO removes;
# do not edit.
#
# Added cells and new clock sinks are no change of the kept items, and an
# except name that matches no change fails the check, so only the removed
# cells are listed. The ECO resizes and moves no cell of release 1.1.

[frozen]
start  = "build/ashcroft_mdu/results/asap7/ashcroft_mdu/base/5_route.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Old cones of the alert and read data registers that ECO 1 changes, and their hold buffers, removed with them"
except = [
  "_39082_",
  "_39083_",
  "_39084_",
  "_39085_",
  "_39086_",
  "_39087_",
  "_39088_",
  "_39089_",
  "_39092_",
  "_39094_",
  "_39095_",
  "_39099_",
  "_39100_",
  "_39101_",
  "_39103_",
  "_39104_",
  "_39105_",
  "_39106_",
  "_39107_",
  "_39108_",
  "_39111_",
  "_39112_",
  "_39113_",
  "_39114_",
  "_39115_",
  "_39116_",
  "_39117_",
  "_39118_",
  "_39119_",
  "_39120_",
  "_39121_",
  "_39122_",
  "_39123_",
  "_39124_",
  "_39125_",
  "_39126_",
  "_39129_",
  "_39130_",
  "_39131_",
  "_39132_",
  "_39133_",
  "_39137_",
  "_39145_",
  "_39146_",
  "_39148_",
  "_39149_",
  "_39150_",
  "_39151_",
  "_39152_",
  "_39154_",
  "_39155_",
  "_39156_",
  "_46705_",
  "_46707_",
  "_46708_",
  "_46709_",
  "_46710_",
  "_46711_",
  "_46712_",
  "_46714_",
  "_46715_",
  "_46717_",
  "_46719_",
  "_46720_",
  "_46721_",
  "_46722_",
  "_46723_",
  "_46724_",
  "_46725_",
  "_46727_",
  "_46728_",
  "_46729_",
  "_46730_",
  "_46731_",
  "_46732_",
  "_46733_",
  "_46734_",
  "_46735_",
  "_46736_",
  "_46737_",
  "hold15015",
  "hold15016",
  "hold15017",
  "hold17953",
  "hold17954",
  "hold17955",
  "hold17956",
  "hold17957",
  "hold19909",
  "hold19910",
  "hold19911",
  "place12049",
]
