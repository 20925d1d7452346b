# One clock gate's test pin on rst_n instead of scan_en
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    break
  }
}
set pin [$inst findITerm SE]
$pin disconnect
$pin connect [[$block findBTerm rst_n] getNet]
