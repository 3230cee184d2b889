# Clock tree options of laypnr

# Bound the skew of the tree, because laypnr's tree builder otherwise spends
# skew on timing. At 150 ps it balances the flops to about 80 ps.
set tree_skew 0.15
lappend cts_options -max_skew $tree_skew

# The memories' own tree takes the settings' bound where they give one
set sram_cts_options [lrange $cts_options 0 end-2]
lappend sram_cts_options -max_skew [expr {$sram_tree_skew ne {} ? $sram_tree_skew : $tree_skew}]
