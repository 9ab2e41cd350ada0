# Tree options of the clock stage
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. Sign-off holds the
# registers at the ports to 2% of the period (166 ps) of the mean arrival, so the whole skew is
# kept under twice that.
set ::tree_options {-max_skew 0.15}
