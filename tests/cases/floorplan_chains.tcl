# one scan flop's input cut loose, which breaks its chain
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
