# Channel partition sign-off, release 1.1 by functional ECO

include = ["signoff/gcu_chan.limits.toml", "signoff/gcu_chan_common.toml"]
design = "designs/gcu_chan_eco.json"

# The patched RTL resynthesized, and the ECO's layout
[files]
synth = "build/gcu_chan_eco/synth/gcu_chan.v"
def = "build/gcu_chan_eco/final/gcu_chan.def"
gds = "build/gcu_chan_eco/final/gcu_chan.gds"

# The ECO starts from the signed-off 1.0 layout
[frozen]
start = "build/gcu_chan/final/gcu_chan.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the signed-off 1.0 layout"
# The cells of the ECO log (build/gcu_chan_eco/reports/eco_cells.txt) that the
# kept items report, written by scripts/eco_except.py
except = [
    # Not listed, because no kept item reports them: 2021 added cells named eco_*,
    # 521 cells resized in place
    # Added: the new registers, sinks of the clock tree
    "u_rsp.g_lane[0].taken_ahead[0]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].taken_ahead[1]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].taken_ahead[2]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].taken_ahead[3]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].taken_ahead[4]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].taken_ahead[5]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].taken_ahead[6]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].taken_ahead[7]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[0]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[1]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[2]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[3]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[4]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[5]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[6]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].taken_ahead[7]$_SDFFE_PP0P_",
    # Removed: cells of the 1.0 cones that drove nothing once the changed registers took their new cones, and buffers that the repair of the new paths took out
    "rebuffer904",
    "u_rsp._12775_",
    "u_rsp._12780_",
    "u_rsp._12786_",
    "u_rsp._12790_",
    "u_rsp._12791_",
    "u_rsp._12797_",
    "u_rsp._12800_",
    "u_rsp._12801_",
    "u_rsp._12960_",
    "u_rsp._12975_",
    "u_rsp._12980_",
    "u_rsp._12981_",
    "u_rsp._12994_",
    "u_rsp._13002_",
    "u_rsp._13003_",
    "u_rsp._13004_",
    "u_rsp._13005_",
    "u_rsp._13006_",
    "u_rsp._13007_",
    "u_rsp._13008_",
    "u_rsp._13009_",
    "u_rsp._13010_",
    "u_rsp._13011_",
    "u_rsp._13012_",
    "u_rsp._13013_",
    "u_rsp._13014_",
    "u_rsp._13015_",
    "u_rsp._13017_",
    "u_rsp._13018_",
    "u_rsp._13019_",
    "u_rsp._13020_",
    "u_rsp._13021_",
    "u_rsp._13022_",
    "u_rsp._13023_",
    "u_rsp._13024_",
    "u_rsp._13025_",
    "u_rsp._13026_",
    "u_rsp._13027_",
    "u_rsp._13029_",
    "u_rsp._13030_",
    "u_rsp._13031_",
    "u_rsp._13032_",
    "u_rsp._13033_",
    "u_rsp._13034_",
    "u_rsp._13035_",
    "u_rsp._13036_",
    "u_rsp._13037_",
    "u_rsp._13038_",
    "u_rsp._13039_",
    "u_rsp._13040_",
    "u_rsp._13041_",
    "u_rsp._13042_",
    "u_rsp._13043_",
    "u_rsp._13045_",
    "u_rsp._13046_",
    "u_rsp._13047_",
    "u_rsp._13079_",
    "u_rsp._13090_",
    "u_rsp._13137_",
    "u_rsp._13155_",
    "u_rsp._13166_",
    "u_rsp._13268_",
    "u_rsp._13272_",
    "u_rsp._13273_",
    "u_rsp._13283_",
    "u_rsp._13287_",
    "u_rsp._13289_",
    "u_rsp._13302_",
    "u_rsp._13303_",
    "u_rsp._13304_",
    "u_rsp._13305_",
    "u_rsp._13306_",
    "u_rsp._13307_",
    "u_rsp._13308_",
    "u_rsp._13309_",
    "u_rsp._13310_",
    "u_rsp._13311_",
    "u_rsp._13312_",
    "u_rsp._13313_",
    "u_rsp._13314_",
    "u_rsp._13315_",
    "u_rsp._13316_",
    "u_rsp._13317_",
    "u_rsp._13318_",
    "u_rsp._13319_",
    "u_rsp._13320_",
    "u_rsp._13321_",
    "u_rsp._13322_",
    "u_rsp._13325_",
    "u_rsp._13326_",
    "u_rsp._13327_",
    "u_rsp._13328_",
    "u_rsp._13329_",
    "u_rsp._13330_",
    "u_rsp._13331_",
    "u_rsp._13332_",
    "u_rsp._13333_",
    "u_rsp._13334_",
    "u_rsp._13336_",
    "u_rsp._13337_",
    "u_rsp._13338_",
    "u_rsp._13339_",
    "u_rsp._13341_",
    "u_rsp._13342_",
    "u_rsp._13343_",
    "u_rsp._13344_",
    "u_rsp._13346_",
    "u_rsp._13347_",
    "u_rsp._13348_",
    "u_rsp._13349_",
    "u_rsp._13351_",
    "u_rsp._13352_",
    "u_rsp._13354_",
    "u_rsp._13356_",
    "u_rsp._13357_",
    "u_rsp._13358_",
    "u_rsp._13359_",
    "u_rsp._13360_",
    "u_rsp._13361_",
    "u_rsp._13362_",
    "u_rsp._13363_",
    "u_rsp._13366_",
    "u_rsp._13368_",
    "u_rsp._13369_",
    "u_rsp._13370_",
    "u_rsp._13371_",
    "u_rsp._13372_",
    "u_rsp._13373_",
    "u_rsp._13374_",
    "u_rsp._13375_",
    "u_rsp._13376_",
    "u_rsp._13377_",
    "u_rsp._13378_",
    "u_rsp._13379_",
    "u_rsp._13380_",
    "u_rsp._13381_",
    "u_rsp._13382_",
    "u_rsp._13383_",
    "u_rsp._13384_",
    "u_rsp._13385_",
    "u_rsp._13386_",
    "u_rsp._13387_",
    "u_rsp._13388_",
    "u_rsp._13389_",
    "u_rsp._13391_",
    "u_rsp._13395_",
    "u_rsp._13399_",
    "u_rsp._13403_",
    "u_rsp._13407_",
    "u_rsp._13411_",
    "u_rsp._13415_",
    "u_rsp._13416_",
    "u_rsp._13420_",
    "u_rsp._13424_",
    "u_rsp._13425_",
    "u_rsp._13429_",
    "u_rsp._13433_",
    "u_rsp._13437_",
    "u_rsp._13441_",
    "u_rsp._13442_",
    "u_rsp._13446_",
    "u_rsp._13450_",
    "u_rsp._13454_",
    "u_rsp._13458_",
    "u_rsp._13459_",
    "u_rsp._13464_",
    "u_rsp._13466_",
    "u_rsp._13467_",
    "u_rsp._13468_",
    "u_rsp._13469_",
    "u_rsp._13470_",
    "u_rsp._13471_",
    "u_rsp._13472_",
    "u_rsp._13473_",
    "u_rsp._13474_",
    "u_rsp._13478_",
    "u_rsp._13482_",
    "u_rsp._13486_",
    "u_rsp._13490_",
    "u_rsp._13494_",
    "u_rsp._13498_",
    "u_rsp._13499_",
    "u_rsp._13503_",
    "u_rsp._13507_",
    "u_rsp._13508_",
    "u_rsp._13509_",
    "u_rsp._13513_",
    "u_rsp._13517_",
    "u_rsp._13521_",
    "u_rsp._13526_",
    "u_rsp._13530_",
    "u_rsp._13534_",
    "u_rsp._13538_",
    "u_rsp._13542_",
    "u_rsp._13544_",
    "u_rsp._13545_",
    "u_rsp._13549_",
    "u_rsp._13553_",
    "u_rsp._13557_",
    "u_rsp._13561_",
    "u_rsp._13565_",
    "u_rsp._13569_",
    "u_rsp._13575_",
    "u_rsp._13579_",
    "u_rsp._13580_",
    "u_rsp._13581_",
    "u_rsp._13585_",
    "u_rsp._13589_",
    "u_rsp._13593_",
    "u_rsp._13597_",
    "u_rsp._13601_",
    "u_rsp._13605_",
    "u_rsp._13611_",
    "u_rsp._13615_",
    "u_rsp._13616_",
    "u_rsp._13617_",
    "u_rsp._13621_",
    "u_rsp._13625_",
    "u_rsp._13629_",
    "u_rsp._13633_",
    "u_rsp._13637_",
    "u_rsp._13641_",
    "u_rsp._13642_",
    "u_rsp._13646_",
    "u_rsp._13650_",
    "u_rsp._13651_",
    "u_rsp._13652_",
    "u_rsp._13656_",
    "u_rsp._13660_",
    "u_rsp._13664_",
    "u_rsp._13668_",
    "u_rsp._13672_",
    "u_rsp._13676_",
    "u_rsp._13677_",
    "u_rsp._13684_",
    "u_rsp._13685_",
    "u_rsp._13686_",
    "u_rsp._13687_",
    "u_rsp._13688_",
    "u_rsp._13689_",
    "u_rsp._13690_",
    "u_rsp._13691_",
    "u_rsp._13692_",
    "u_rsp._13693_",
    "u_rsp._13694_",
    "u_rsp._13695_",
    "u_rsp._13696_",
    "u_rsp._13697_",
    "u_rsp._13698_",
    "u_rsp._13699_",
    "u_rsp._13703_",
    "u_rsp._13707_",
    "u_rsp._13711_",
    "u_rsp._13715_",
    "u_rsp._13719_",
    "u_rsp._13723_",
    "u_rsp._13727_",
    "u_rsp._13731_",
    "u_rsp._13732_",
    "u_rsp._13733_",
    "u_rsp._13734_",
    "u_rsp._13738_",
    "u_rsp._13742_",
    "u_rsp._13746_",
    "u_rsp._13750_",
    "u_rsp._13754_",
    "u_rsp._13758_",
    "u_rsp._13762_",
    "u_rsp._13766_",
    "u_rsp._13767_",
    "u_rsp._13768_",
    "u_rsp._13769_",
    "u_rsp._13776_",
    "u_rsp._13780_",
    "u_rsp._13781_",
    "u_rsp._13785_",
    "u_rsp._13789_",
    "u_rsp._13793_",
    "u_rsp._13794_",
    "u_rsp._13798_",
    "u_rsp._13802_",
    "u_rsp._13803_",
    "u_rsp._13804_",
    "u_rsp._13808_",
    "u_rsp._13812_",
    "u_rsp._13816_",
    "u_rsp._13820_",
    "u_rsp._13824_",
    "u_rsp._13828_",
    "u_rsp._13832_",
    "u_rsp._13836_",
    "u_rsp._13837_",
    "u_rsp._13838_",
    "u_rsp._13839_",
    "u_rsp._13840_",
    "u_rsp._13841_",
    "u_rsp._13843_",
    "u_rsp._13845_",
    "u_rsp._13847_",
    "u_rsp._13849_",
    "u_rsp._13851_",
    "u_rsp._13853_",
    "u_rsp._13855_",
    "u_rsp._13857_",
    "u_rsp._13859_",
    "u_rsp._13861_",
    "u_rsp._13863_",
    "u_rsp._13865_",
    "u_rsp._13867_",
    "u_rsp._13869_",
    "u_rsp._13871_",
    "u_rsp._13873_",
    "u_rsp._19405_",
    "u_rsp._19409_",
    "u_rsp._19413_",
    "u_rsp._19417_",
    "u_rsp._19421_",
    "u_rsp._19425_",
    "u_rsp._19429_",
    "u_rsp._19433_",
    "u_rsp._19434_",
    "u_rsp._19435_",
    "u_rsp._19436_",
    "u_rsp._19437_",
    "u_rsp._19441_",
    "u_rsp._19445_",
    "u_rsp._19449_",
    "u_rsp._19453_",
    "u_rsp._19457_",
    "u_rsp._19461_",
    "u_rsp._19465_",
    "u_rsp._19469_",
    "u_rsp._19470_",
    "u_rsp._19471_",
    "u_rsp._19472_",
    "u_rsp._19473_",
    "u_rsp._19477_",
    "u_rsp._19481_",
    "u_rsp._19485_",
    "u_rsp._19489_",
    "u_rsp._19490_",
    "u_rsp._19494_",
    "u_rsp._19498_",
    "u_rsp._19502_",
    "u_rsp._19506_",
    "u_rsp._19507_",
    "u_rsp._19508_",
    "u_rsp._19509_",
    "u_rsp._19513_",
    "u_rsp._19517_",
    "u_rsp._19521_",
    "u_rsp._19525_",
    "u_rsp._19529_",
    "u_rsp._19532_",
    "u_rsp._19533_",
    "u_rsp._19537_",
    "u_rsp._19541_",
    "u_rsp._19542_",
    "u_rsp._19543_",
    "u_rsp._19544_",
    "u_rsp._19548_",
    "u_rsp._19552_",
    "u_rsp._19556_",
    "u_rsp._19563_",
    "u_rsp._19567_",
    "u_rsp._19568_",
    "u_rsp._19572_",
    "u_rsp._19576_",
    "u_rsp._19577_",
    "u_rsp._19578_",
    "u_rsp._19585_",
    "u_rsp._19589_",
    "u_rsp._19593_",
    "u_rsp._19597_",
    "u_rsp._19601_",
    "u_rsp._19605_",
    "u_rsp._19609_",
    "u_rsp._19610_",
    "u_rsp._19611_",
    "u_rsp._19612_",
    "u_rsp._19613_",
    "u_rsp.g_lane[1].u_return.rebuffer2928",
    "u_rsp.rebuffer1301",
    "u_rsp.rebuffer1314",
    "u_rsp.rebuffer1315",
    "u_rsp.rebuffer1318",
    "u_rsp.rebuffer1319",
    "u_rsp.rebuffer1320",
    "u_rsp.rebuffer1323",
    "u_rsp.rebuffer1326",
    "u_rsp.rebuffer1335",
    "u_rsp.rebuffer1356",
    "u_rsp.rebuffer1359",
    "u_rsp.rebuffer1360",
    "u_rsp.rebuffer1361",
    "u_rsp.rebuffer1364",
    "u_rsp.rebuffer1407",
    "u_rsp.rebuffer1408",
    "u_rsp.rebuffer1409",
    "u_rsp.rebuffer1449",
    "u_rsp.rebuffer1450",
    "u_rsp.rebuffer1451",
    "u_rsp.rebuffer1452",
    "u_rsp.rebuffer1506",
    "u_rsp.rebuffer1541",
    "u_rsp.rebuffer1542",
    "u_rsp.rebuffer2937",
    "u_rsp.remap3701",
    "u_rsp.remap3702",
    "u_rsp.remap3751",
    "u_rsp.remap3752",
    "u_rsp.remap3753",
    "u_rsp.remap3755",
    "u_rsp.remap3756",
    "u_rsp.remap3757",
    "u_rsp.remap3758",
    "u_rsp.remap3759",
    # Moved: cells that the repair resized, and neighbours that their legalization shifted in the row
    "clkbuf_leaf_1_u_rsp__05597_",
    "clkbuf_leaf_1_u_rsp__05598_",
    "hold5247",
    "hold5352",
    "hold6283",
    "hold6405",
    "hold6628",
    "hold6710",
    "hold6761",
    "hold6882",
    "rebuffer1020",
    "rebuffer1024",
    "rebuffer1030",
    "rebuffer1042",
    "rebuffer1095",
    "rebuffer1108",
    "rebuffer1114",
    "rebuffer1117",
    "rebuffer1940",
    "rebuffer1943",
    "rebuffer2507",
    "rebuffer2618",
    "rebuffer2763",
    "rebuffer2824",
    "rebuffer2950",
    "rebuffer2965",
    "rebuffer2968",
    "rebuffer880",
    "rebuffer881",
    "rebuffer903",
    "rebuffer971",
    "u_rsp._12651_",
    "u_rsp._12653_",
    "u_rsp._12676_",
    "u_rsp._12679_",
    "u_rsp._12681_",
    "u_rsp._12686_",
    "u_rsp._12690_",
    "u_rsp._12691_",
    "u_rsp._12711_",
    "u_rsp._12716_",
    "u_rsp._12718_",
    "u_rsp._12720_",
    "u_rsp._12721_",
    "u_rsp._12750_",
    "u_rsp._12752_",
    "u_rsp._12756_",
    "u_rsp._12759_",
    "u_rsp._12763_",
    "u_rsp._12770_",
    "u_rsp._12772_",
    "u_rsp._12773_",
    "u_rsp._12774_",
    "u_rsp._12777_",
    "u_rsp._12778_",
    "u_rsp._12779_",
    "u_rsp._12781_",
    "u_rsp._12782_",
    "u_rsp._12783_",
    "u_rsp._12784_",
    "u_rsp._12785_",
    "u_rsp._12787_",
    "u_rsp._12788_",
    "u_rsp._12792_",
    "u_rsp._12794_",
    "u_rsp._12795_",
    "u_rsp._12798_",
    "u_rsp._12803_",
    "u_rsp._12806_",
    "u_rsp._12809_",
    "u_rsp._12810_",
    "u_rsp._12813_",
    "u_rsp._12814_",
    "u_rsp._12816_",
    "u_rsp._12817_",
    "u_rsp._12821_",
    "u_rsp._12822_",
    "u_rsp._12823_",
    "u_rsp._12824_",
    "u_rsp._12827_",
    "u_rsp._12828_",
    "u_rsp._12829_",
    "u_rsp._12831_",
    "u_rsp._12849_",
    "u_rsp._12857_",
    "u_rsp._12859_",
    "u_rsp._12860_",
    "u_rsp._12862_",
    "u_rsp._12867_",
    "u_rsp._12871_",
    "u_rsp._12876_",
    "u_rsp._12883_",
    "u_rsp._12884_",
    "u_rsp._12892_",
    "u_rsp._12894_",
    "u_rsp._12896_",
    "u_rsp._12897_",
    "u_rsp._12899_",
    "u_rsp._12900_",
    "u_rsp._12902_",
    "u_rsp._12903_",
    "u_rsp._12904_",
    "u_rsp._12905_",
    "u_rsp._12909_",
    "u_rsp._12914_",
    "u_rsp._12916_",
    "u_rsp._12919_",
    "u_rsp._12921_",
    "u_rsp._12925_",
    "u_rsp._12926_",
    "u_rsp._12929_",
    "u_rsp._12930_",
    "u_rsp._12932_",
    "u_rsp._12947_",
    "u_rsp._12952_",
    "u_rsp._12957_",
    "u_rsp._12961_",
    "u_rsp._12962_",
    "u_rsp._12964_",
    "u_rsp._12965_",
    "u_rsp._12972_",
    "u_rsp._12973_",
    "u_rsp._12977_",
    "u_rsp._12978_",
    "u_rsp._12982_",
    "u_rsp._12983_",
    "u_rsp._12985_",
    "u_rsp._12986_",
    "u_rsp._12989_",
    "u_rsp._12990_",
    "u_rsp._12991_",
    "u_rsp._12993_",
    "u_rsp._12998_",
    "u_rsp._12999_",
    "u_rsp._13001_",
    "u_rsp._13052_",
    "u_rsp._13053_",
    "u_rsp._13054_",
    "u_rsp._13061_",
    "u_rsp._13063_",
    "u_rsp._13065_",
    "u_rsp._13066_",
    "u_rsp._13067_",
    "u_rsp._13070_",
    "u_rsp._13072_",
    "u_rsp._13074_",
    "u_rsp._13077_",
    "u_rsp._13080_",
    "u_rsp._13081_",
    "u_rsp._13082_",
    "u_rsp._13083_",
    "u_rsp._13084_",
    "u_rsp._13085_",
    "u_rsp._13086_",
    "u_rsp._13087_",
    "u_rsp._13088_",
    "u_rsp._13089_",
    "u_rsp._13091_",
    "u_rsp._13095_",
    "u_rsp._13096_",
    "u_rsp._13098_",
    "u_rsp._13099_",
    "u_rsp._13100_",
    "u_rsp._13101_",
    "u_rsp._13102_",
    "u_rsp._13103_",
    "u_rsp._13104_",
    "u_rsp._13105_",
    "u_rsp._13106_",
    "u_rsp._13107_",
    "u_rsp._13108_",
    "u_rsp._13109_",
    "u_rsp._13111_",
    "u_rsp._13114_",
    "u_rsp._13115_",
    "u_rsp._13117_",
    "u_rsp._13118_",
    "u_rsp._13119_",
    "u_rsp._13120_",
    "u_rsp._13122_",
    "u_rsp._13124_",
    "u_rsp._13125_",
    "u_rsp._13126_",
    "u_rsp._13127_",
    "u_rsp._13128_",
    "u_rsp._13136_",
    "u_rsp._13144_",
    "u_rsp._13145_",
    "u_rsp._13146_",
    "u_rsp._13164_",
    "u_rsp._13165_",
    "u_rsp._13169_",
    "u_rsp._13171_",
    "u_rsp._13173_",
    "u_rsp._13174_",
    "u_rsp._13176_",
    "u_rsp._13177_",
    "u_rsp._13178_",
    "u_rsp._13179_",
    "u_rsp._13181_",
    "u_rsp._13183_",
    "u_rsp._13185_",
    "u_rsp._13187_",
    "u_rsp._13188_",
    "u_rsp._13189_",
    "u_rsp._13191_",
    "u_rsp._13196_",
    "u_rsp._13197_",
    "u_rsp._13198_",
    "u_rsp._13199_",
    "u_rsp._13200_",
    "u_rsp._13202_",
    "u_rsp._13203_",
    "u_rsp._13206_",
    "u_rsp._13207_",
    "u_rsp._13208_",
    "u_rsp._13210_",
    "u_rsp._13212_",
    "u_rsp._13213_",
    "u_rsp._13214_",
    "u_rsp._13219_",
    "u_rsp._13230_",
    "u_rsp._13246_",
    "u_rsp._13247_",
    "u_rsp._13252_",
    "u_rsp._13260_",
    "u_rsp._13261_",
    "u_rsp._13262_",
    "u_rsp._13264_",
    "u_rsp._13265_",
    "u_rsp._13269_",
    "u_rsp._13270_",
    "u_rsp._13271_",
    "u_rsp._13275_",
    "u_rsp._13276_",
    "u_rsp._13277_",
    "u_rsp._13278_",
    "u_rsp._13280_",
    "u_rsp._13282_",
    "u_rsp._13284_",
    "u_rsp._13285_",
    "u_rsp._13291_",
    "u_rsp._13292_",
    "u_rsp._13293_",
    "u_rsp._13294_",
    "u_rsp._13295_",
    "u_rsp._13297_",
    "u_rsp._13299_",
    "u_rsp._13301_",
    "u_rsp._13323_",
    "u_rsp._13335_",
    "u_rsp._13340_",
    "u_rsp._13345_",
    "u_rsp._13350_",
    "u_rsp._13364_",
    "u_rsp._13365_",
    "u_rsp._13367_",
    "u_rsp._13390_",
    "u_rsp._13392_",
    "u_rsp._13393_",
    "u_rsp._13394_",
    "u_rsp._13400_",
    "u_rsp._13426_",
    "u_rsp._13434_",
    "u_rsp._13460_",
    "u_rsp._13461_",
    "u_rsp._13462_",
    "u_rsp._13463_",
    "u_rsp._13465_",
    "u_rsp._13584_",
    "u_rsp._13586_",
    "u_rsp._13599_",
    "u_rsp._13602_",
    "u_rsp._13604_",
    "u_rsp._13627_",
    "u_rsp._13639_",
    "u_rsp._13665_",
    "u_rsp._13805_",
    "u_rsp._13806_",
    "u_rsp._13811_",
    "u_rsp._13829_",
    "u_rsp._13830_",
    "u_rsp._13831_",
    "u_rsp._13835_",
    "u_rsp._13846_",
    "u_rsp._13866_",
    "u_rsp._14389_",
    "u_rsp._14396_",
    "u_rsp._14398_",
    "u_rsp._14400_",
    "u_rsp._14401_",
    "u_rsp._14420_",
    "u_rsp._16913_",
    "u_rsp._19564_",
    "u_rsp.g_entry[0].entry_absent[0]$_DFF_P_",
    "u_rsp.g_entry[0].entry_absent[1]$_DFF_P_",
    "u_rsp.g_entry[0].entry_list[14]$_DFF_P_",
    "u_rsp.g_entry[0].entry_list[26]$_DFF_P_",
    "u_rsp.g_entry[0].entry_list[32]$_DFF_P_",
    "u_rsp.g_entry[0].entry_list[47]$_DFF_P_",
    "u_rsp.g_entry[0].entry_list[91]$_DFF_P_",
    "u_rsp.g_entry[1].entry_absent[0]$_DFF_P_",
    "u_rsp.g_entry[1].entry_absent[1]$_DFF_P_",
    "u_rsp.g_entry[1].entry_list[15]$_DFF_P_",
    "u_rsp.g_entry[1].entry_list[7]$_DFF_P_",
    "u_rsp.g_entry[2].entry_absent[0]$_DFF_P_",
    "u_rsp.g_entry[2].entry_list[103]$_DFF_P_",
    "u_rsp.g_entry[2].entry_list[28]$_DFF_P_",
    "u_rsp.g_entry[2].entry_list[2]$_DFF_P_",
    "u_rsp.g_entry[2].entry_list[51]$_DFF_P_",
    "u_rsp.g_entry[2].entry_list[7]$_DFF_P_",
    "u_rsp.g_entry[2].entry_list[91]$_DFF_P_",
    "u_rsp.g_entry[3].entry_absent[0]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[103]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[15]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[41]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[46]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[51]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[6]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[7]$_DFF_P_",
    "u_rsp.g_entry[3].entry_list[91]$_DFF_P_",
    "u_rsp.g_entry[4].entry_absent[0]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[0]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[15]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[20]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[26]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[2]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[39]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[47]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[6]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[71]$_DFF_P_",
    "u_rsp.g_entry[4].entry_list[91]$_DFF_P_",
    "u_rsp.g_entry[5].entry_absent[0]$_DFF_P_",
    "u_rsp.g_entry[5].entry_list[13]$_DFF_P_",
    "u_rsp.g_entry[5].entry_list[26]$_DFF_P_",
    "u_rsp.g_entry[5].entry_list[2]$_DFF_P_",
    "u_rsp.g_entry[5].entry_list[45]$_DFF_P_",
    "u_rsp.g_entry[5].entry_list[51]$_DFF_P_",
    "u_rsp.g_entry[5].entry_list[6]$_DFF_P_",
    "u_rsp.g_entry[5].entry_list[7]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[0]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[103]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[14]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[15]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[19]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[20]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[28]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[32]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[39]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[45]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[51]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[6]$_DFF_P_",
    "u_rsp.g_entry[6].entry_list[7]$_DFF_P_",
    "u_rsp.g_entry[7].entry_list[103]$_DFF_P_",
    "u_rsp.g_entry[7].entry_list[14]$_DFF_P_",
    "u_rsp.g_entry[7].entry_list[20]$_DFF_P_",
    "u_rsp.g_entry[7].entry_list[26]$_DFF_P_",
    "u_rsp.g_entry[7].entry_list[2]$_DFF_P_",
    "u_rsp.g_entry[7].entry_list[39]$_DFF_P_",
    "u_rsp.g_entry[7].entry_list[45]$_DFF_P_",
    "u_rsp.g_lane[0].current[4]$_SDFFE_PP0P_",
    "u_rsp.g_lane[0].fetch_slot[2]$_DFFE_PP_",
    "u_rsp.g_lane[0].taken[1]$_SDFF_PP0_",
    "u_rsp.g_lane[0].taken[2]$_SDFF_PP0_",
    "u_rsp.g_lane[0].taken[4]$_SDFF_PP0_",
    "u_rsp.g_lane[0].u_return.rebuffer2911",
    "u_rsp.g_lane[1].current[1]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].current[2]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].current[3]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].current[5]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].current[6]$_SDFFE_PP0P_",
    "u_rsp.g_lane[1].fetch_entry[2]$_DFFE_PP_",
    "u_rsp.g_lane[1].fetch_slot[6]$_DFFE_PP_",
    "u_rsp.g_lane[1].fetch_slot[7]$_DFFE_PP_",
    "u_rsp.g_lane[1].fetch_slot[8]$_DFFE_PP_",
    "u_rsp.g_lane[1].taken[0]$_SDFF_PP0_",
    "u_rsp.g_lane[1].taken[1]$_SDFF_PP0_",
    "u_rsp.g_lane[1].taken[3]$_SDFF_PP0_",
    "u_rsp.g_lane[1].taken[5]$_SDFF_PP0_",
    "u_rsp.g_lane[1].taken[7]$_SDFF_PP0_",
    "u_rsp.g_lane[1].u_return._1633_",
    "u_rsp.g_lane[1].u_return.out_data[9]$_DFF_P_",
    "u_rsp.g_lane[1].u_return.rebuffer1510",
    "u_rsp.g_lane[1].u_return.rebuffer1511",
    "u_rsp.g_lane[1].u_return.rebuffer1512",
    "u_rsp.g_lane[1].u_return.rebuffer1513",
    "u_rsp.g_lane[1].u_return.rebuffer2919",
    "u_rsp.listed[0]$_SDFF_PP0_",
    "u_rsp.listed[1]$_SDFF_PP0_",
    "u_rsp.listed[5]$_SDFF_PP0_",
    "u_rsp.listed[6]$_SDFF_PP0_",
    "u_rsp.passed0[0]$_SDFF_PP0_",
    "u_rsp.passed0[1]$_SDFF_PP0_",
    "u_rsp.passed0[2]$_SDFF_PP0_",
    "u_rsp.passed0[3]$_SDFF_PP0_",
    "u_rsp.passed0[4]$_SDFF_PP0_",
    "u_rsp.passed0[5]$_SDFF_PP0_",
    "u_rsp.passed0[6]$_SDFF_PP0_",
    "u_rsp.passed0[7]$_SDFF_PP0_",
    "u_rsp.rebuffer1304",
    "u_rsp.rebuffer1305",
    "u_rsp.rebuffer1309",
    "u_rsp.rebuffer1310",
    "u_rsp.rebuffer1311",
    "u_rsp.rebuffer1312",
    "u_rsp.rebuffer1313",
    "u_rsp.rebuffer1321",
    "u_rsp.rebuffer1322",
    "u_rsp.rebuffer1324",
    "u_rsp.rebuffer1325",
    "u_rsp.rebuffer1327",
    "u_rsp.rebuffer1328",
    "u_rsp.rebuffer1329",
    "u_rsp.rebuffer1330",
    "u_rsp.rebuffer1331",
    "u_rsp.rebuffer1332",
    "u_rsp.rebuffer1333",
    "u_rsp.rebuffer1334",
    "u_rsp.rebuffer1336",
    "u_rsp.rebuffer1337",
    "u_rsp.rebuffer1338",
    "u_rsp.rebuffer1339",
    "u_rsp.rebuffer1340",
    "u_rsp.rebuffer1341",
    "u_rsp.rebuffer1342",
    "u_rsp.rebuffer1343",
    "u_rsp.rebuffer1344",
    "u_rsp.rebuffer1345",
    "u_rsp.rebuffer1346",
    "u_rsp.rebuffer1347",
    "u_rsp.rebuffer1348",
    "u_rsp.rebuffer1349",
    "u_rsp.rebuffer1351",
    "u_rsp.rebuffer1352",
    "u_rsp.rebuffer1353",
    "u_rsp.rebuffer1354",
    "u_rsp.rebuffer1355",
    "u_rsp.rebuffer1357",
    "u_rsp.rebuffer1358",
    "u_rsp.rebuffer1362",
    "u_rsp.rebuffer1363",
    "u_rsp.rebuffer1365",
    "u_rsp.rebuffer1366",
    "u_rsp.rebuffer1367",
    "u_rsp.rebuffer1448",
    "u_rsp.rebuffer1539",
    "u_rsp.rebuffer1540",
    "u_rsp.remap3591",
    "u_rsp.remap3592",
    "u_rsp.remap3593",
    "u_rsp.remap3594",
    "u_rsp.remap3595",
    "u_rsp.remap3596",
    "u_rsp.remap3630",
    "u_rsp.remap3635",
    "u_rsp.remap3637",
    "u_rsp.remap3639",
    "u_rsp.remap3641",
    "u_rsp.remap3642",
    "u_rsp.remap3643",
    "u_rsp.remap3644",
    "u_rsp.remap3645",
    "u_rsp.remap3653",
    "u_rsp.remap3657",
    "u_rsp.remap3658",
    "u_rsp.remap3659",
    "u_window._11931_",
    "u_window._12726_",
    "u_window._12767_",
    "u_window._13175_",
    "u_window._13207_",
    "u_window._13231_",
    "u_window._14337_",
    "u_window.rebuffer1479",
]

# Sustained rates at the longest round trip of unit stride, in the bench run
# at 37 cycles
[[goal]]
figure = "bench_long_unit_stride_epc"
min = 8.0

[[goal]]
figure = "bench_long_merged_stride_epc"
min = 8.0

[[goal]]
figure = "bench_long_scattered_epc"
min = 4.0
