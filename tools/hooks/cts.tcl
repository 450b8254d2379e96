# The tree builder spends skew on data paths unless a limit bounds it, so skew
# and register-pin slew are held here. 45 ps at the slow corner keeps the
# typical clock slew well under the kit's 60 ps.
set cts_options {-max_skew 25 -max_slew 45}
