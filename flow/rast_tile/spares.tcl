# Tile spare groups

# Sites in um of the tile's R0 frame, at each group's south-west corner. The window and mask
# centre east of the notch gets twelve groups, one to about 260 um2, and each arm four, one to
# about 400 to 500 um2. None lies in the notch (x under 48.6 um and y over 40.5 um), and each
# group reaches about 4 um east of its site.
set spare_sites {
  58 14   73 14   88 14
  58 32   73 32   88 32
  58 50   73 50   88 50
  58 68   73 68   88 68
  12 10   32 10   12 28   32 28
  108 12  108 32  108 52  108 72
}

# Place each group on the free clock
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set index 0
foreach {x y} $spare_sites {
  spare_group $index $x $y $clock_net
  incr index
}
