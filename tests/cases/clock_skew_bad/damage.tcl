# The clock port cut from its tree, for the clock skew check's own test. No register
# then sees the clock, so no skew or insertion delay can be given.
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}
