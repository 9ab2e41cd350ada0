# Tree options of the clock stage
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. Sign-off holds the
# registers at the ports to 2% of the period (166 ps) of the mean arrival, so the whole skew is
# kept under twice that.
# Its slew aim comes from the constraints' 0.3 ns on clock paths, and three registers behind one
# clock gate of claim bank 0 were left at 0.37 ns at the slow corner after routing, 214.6 ps at
# the typical corner, where sign-off allows 150 ps. The registers' clock pins are held to 0.26 ns
# at the slow corner, which is 150 ps at the typical corner by that ratio of 0.58.
set ::tree_options {-max_skew 0.15 -max_sink_slew 0.26}
