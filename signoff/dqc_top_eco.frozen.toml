# generated-by: flow/top/eco_frozen.py from the ECO stage's record (make signoff/dqc_top_eco.frozen.toml)
# Release 1.1's top against release 1.0's routed top
[frozen]
start = "$build/dqc_top/eco.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_19785_",
  "_19789_",
  "_19794_",
  "_19795_",
  "_19796_",
  "_19797_",
  "_19798_",
  "_19799_",
  "_19800_",
  "_19801_",
  "_19802_",
  "_19803_",
  "_19804_",
  "_19805_",
  "_19806_",
  "_19807_",
  "_19808_",
  "_19809_",
  "_19810_",
  "_19811_",
  "_19812_",
  "_19813_",
  "_19814_",
  "_19815_",
  "_19816_",
  "_19817_",
  "_19818_",
  "_19819_",
  "_19820_",
  "_19821_",
  "_19822_",
  "_19823_",
  "_19824_",
  "_19825_",
  "_19826_",
  "_19827_",
  "_19829_",
  "_19832_",
  "_19833_",
  "_19834_",
  "_19835_",
  "_19836_",
  "_19837_",
  "_19847_",
  "_19848_",
  "_19849_",
  "_19850_",
  "_19851_",
  "_19852_",
  "_19853_",
  "_19854_",
  "_19855_",
  "_19856_",
  "_19857_",
  "_19858_",
  "_19859_",
  "_19861_",
  "_19862_",
  "_19863_",
  "_19864_",
  "_19865_",
  "_19866_",
  "_19867_",
  "_19868_",
  "_19869_",
  "_19870_",
  "_19871_",
  "_19872_",
  "_19873_",
  "_19874_",
  "_19875_",
  "_19876_",
  "_19880_",
  "_19881_",
  "_19882_",
  "_19883_",
  "_19884_",
  "_19886_",
  "_19887_",
  "_19888_",
  "_19889_",
  "_19890_",
  "_19891_",
  "_19892_",
  "_19893_",
  "_19894_",
  "_19896_",
  "_19898_",
  "_19899_",
  "_19900_",
  "_19901_",
  "_19902_",
  "_19903_",
  "_19904_",
  "_19905_",
  "_19906_",
  "_19907_",
  "_19908_",
  "_19909_",
  "_19910_",
  "_19911_",
  "_19912_",
  "_27575_",
  "_27577_",
  "_27578_",
  "_27579_",
  "_27580_",
  "_27581_",
  "_27582_",
  "_27583_",
  "_27584_",
  "_27585_",
  "load_slew5954",
  "load_slew5955",
  "load_slew5956",
  "load_slew5957",
  "load_slew6501",
  "load_slew8210",
  "load_slew8211",
  "load_slew8212",
  "load_slew8213",
  "rebuffer3401",
  "rebuffer3672",
  "rebuffer3888",
  "rebuffer4214",
  "rebuffer4304",
  "rebuffer4308",
  "rebuffer5094",
  "rebuffer5107",
  "rebuffer5178",
  "rebuffer5179",
  "rebuffer5180",
  "rebuffer5181",
  "rebuffer5385",
  "rebuffer5386",
  "rebuffer5387",
  "rebuffer5388",
  "rebuffer5389",
  "rebuffer5390",
  "rebuffer5391",
  "rebuffer5393",
  "rebuffer5395",
  "rebuffer5397",
  "rebuffer5398",
  "rebuffer5399",
  "rebuffer5400",
  "rebuffer5402",
  "rebuffer5403",
  "rebuffer5406",
  "rebuffer5407",
  "rebuffer5411",
  "rebuffer5412",
  "rebuffer5413",
  "rebuffer5414",
  "rebuffer5415",
  "rebuffer5416",
  "rebuffer6972",
  "rebuffer6973",
  "rebuffer7262",
  "rebuffer7270",
  "rebuffer7271",
]
reason = "the 161 cells listed are the old cones of the read data, the error response and the interrupt, swept as dead logic once the new cones drive those registers"
