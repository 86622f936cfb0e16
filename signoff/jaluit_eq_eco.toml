include = ["signoff/jaluit_eq.common.toml", "signoff/jaluit_eq.patched.toml"]
name = "jaluit_eq-eco"
design = "build/jaluit_eq_eco/src/design.json"

# Release 1.2: the patched sources, their synthesis and the ECO's final database
[files]
synth = "build/jaluit_eq_eco/1_synth.v"
odb = "build/jaluit_eq_eco/final.odb"
gds = "build/jaluit_eq_eco/final.gds"

# The released top of release 1.1 is the start. The clock tree is not kept: new registers join its leaf nets
# and removed ones leave them.
[frozen]
start = "build/jaluit_eq/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
# Cells that the functional ECO removed, written by eco/frozen_except.py from its removed_cells.txt
except = [
  "_34547_",
  "_34549_",
  "_34551_",
  "_34552_",
  "_34553_",
  "_34555_",
  "_34556_",
  "_34557_",
  "_34558_",
  "_34559_",
  "_34560_",
  "_34561_",
  "_34562_",
  "_34563_",
  "_34564_",
  "_34565_",
  "_34566_",
  "_34567_",
  "_34568_",
  "_34569_",
  "_34570_",
  "_34571_",
  "_34572_",
  "_34573_",
  "_34574_",
  "_34575_",
  "_34576_",
  "_34577_",
  "_34578_",
  "_34579_",
  "_34580_",
  "_34582_",
  "_34583_",
  "_34584_",
  "_34585_",
  "_34586_",
  "_34587_",
  "_34588_",
  "_34589_",
  "_34590_",
  "_34591_",
  "_34592_",
  "_34593_",
  "_34594_",
  "_34595_",
  "_34596_",
  "_34597_",
  "_34598_",
  "_34599_",
  "_34600_",
  "_34601_",
  "_34602_",
  "_34603_",
  "_34604_",
  "_34605_",
  "_34686_",
  "_34687_",
  "_34690_",
  "_34691_",
  "_34695_",
  "_34696_",
  "_34702_",
  "_34703_",
  "_34710_",
  "_34711_",
  "_34714_",
  "_34715_",
  "_34718_",
  "_34719_",
  "_34731_",
  "_34732_",
  "_34733_",
  "_34742_",
  "_34743_",
  "_34744_",
  "_41515_",
  "_41517_",
  "_41537_",
  "_41538_",
  "_41539_",
  "_41540_",
  "_41541_",
  "_41542_",
  "_41543_",
  "_41545_",
  "_41546_",
  "_41547_",
  "_41549_",
  "_41573_",
  "_41609_",
  "_41611_",
  "_41664_",
  "_41665_",
  "_41666_",
  "_41668_",
  "_41669_",
  "_41670_",
  "_41671_",
  "_41672_",
  "_41673_",
  "_41674_",
  "_41675_",
  "_41676_",
  "_41677_",
  "_41678_",
  "_41679_",
  "_41680_",
  "_41681_",
  "_41682_",
  "_41683_",
  "_41684_",
  "_41685_",
  "_41686_",
  "_41687_",
  "_41688_",
  "_41690_",
  "_41691_",
  "_41692_",
  "_41694_",
  "_41695_",
  "_41696_",
  "_41698_",
  "_41699_",
  "_41700_",
  "_41702_",
  "_41703_",
  "_41704_",
  "_41706_",
  "_41707_",
  "_41708_",
  "_41710_",
  "_41711_",
  "_41712_",
  "_41713_",
  "_41714_",
  "_41715_",
  "_41716_",
  "_56358_",
  "_56359_",
  "place10725",
  "place11145",
  "place11209",
  "place11210",
  "place12299",
  "place12300",
  "place12301",
  "place9893",
  "place9894",
  "u_loop.lane[0][5]$_DFF_P_",
  "u_loop.lane[0][5]$_DFF_P__507",
  "u_loop.lane[0][6]$_DFF_P_",
  "u_loop.lane[0][6]$_DFF_P__508",
  "u_loop.lane[0][7]$_DFF_P_",
  "u_loop.lane[0][7]$_DFF_P__509",
  "u_loop.valid[3][0]$_DFF_P_",
  "u_loop.valid[3][0]$_DFF_P__2305",
  "u_loop.valid[3][1]$_DFF_P_",
  "u_loop.valid[3][1]$_DFF_P__2306",
  "u_loop.valid[4][0]$_DFF_P_",
  "u_loop.valid[4][0]$_DFF_P__2307",
  "u_loop.valid[4][1]$_DFF_P_",
  "u_loop.valid[4][1]$_DFF_P__2308",
  "u_loop.valid[5][0]$_DFF_P_",
  "u_loop.valid[5][0]$_DFF_P__2309",
  "u_loop.valid[5][1]$_DFF_P_",
  "u_loop.valid[5][1]$_DFF_P__2310",
]
reason = "functional ECO of release 1.2 on the released top"
