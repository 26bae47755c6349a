# ------------------------------------------------------------------------------
#  cmt_eco.frozen.toml             what release 1.1 keeps of release 1.0
# ------------------------------------------------------------------------------

# Written by eco/frozen_table.py from the netlist patch's report (make eco-frozen)

[frozen]
start  = "build/cmt/final/cmt.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the routed gates that the netlist patch removes drive nothing once the changed registers take their new logic; no other release cell moves or goes"
except = [
  "_66995_", "_47633_", "_47476_", "_47475_", "_47423_", "_47410_",
  "_47409_", "_47404_", "_47403_", "_47422_", "_47421_", "_47416_",
  "_47415_", "_47398_", "_47397_", "_47394_", "_47385_", "_47384_",
  "_47391_", "_47390_", "_47378_", "_47377_", "_47473_", "_47472_",
  "_47471_", "_47454_", "_47453_", "_47466_", "_47465_", "_47460_",
  "_47459_", "_47448_", "_47444_", "_47447_", "_47435_", "_47434_",
  "_47441_", "_47440_", "_47429_", "_47428_", "_47624_", "_47623_",
  "_47526_", "_47513_", "_47512_", "_47519_", "_47518_", "_47525_",
  "_47524_", "_47507_", "_47506_", "_47501_", "_47497_", "_47500_",
  "_47482_", "_47481_", "_47494_", "_47493_", "_47488_", "_47487_",
  "_47576_", "_47575_", "_47574_", "_47557_", "_47556_", "_47569_",
  "_47568_", "_47563_", "_47562_", "_47551_", "_47547_", "_47550_",
  "_47532_", "_47531_", "_47544_", "_47543_", "_47538_", "_47537_",
  "_47372_", "_47351_", "_47350_", "_47349_", "_47343_", "_47345_",
  "_47344_", "_47347_", "_47346_", "_47340_", "_47339_", "_47338_",
  "_47337_", "_47336_", "_47335_", "_47334_", "_47333_", "_47332_",
  "_47371_", "_47370_", "_47369_", "_47363_", "_47362_", "_47368_",
  "_47367_", "_47366_", "_47365_", "_47361_", "_47360_", "_47359_",
  "_47358_", "_47357_", "_47353_", "_47352_", "_47356_", "_47355_",
  "_66994_", "_44519_", "_42032_", "_42031_", "_42030_", "_42011_",
  "_41980_", "_41973_", "_44518_", "_44517_", "_44516_", "_44515_",
  "_44510_", "_44509_", "_44505_", "_44504_", "_44499_", "_44498_",
  "_44493_", "_44492_", "_44491_", "_44486_", "_44483_", "_44480_",
  "_44479_", "_44474_", "_44473_", "_44468_", "_44467_", "_44466_",
  "_44461_", "_44460_", "_44455_", "_44454_", "_44449_", "_44448_",
  "_44443_", "_44442_", "_44439_", "_44436_", "_44435_", "_44430_",
  "_44429_", "_44424_", "_44423_", "_44418_", "_44417_", "_44376_",
  "_44339_",
]
