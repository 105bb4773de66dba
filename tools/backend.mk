# layout tool options of the partition's clock tree and routing stages
# included by the repository Makefile after flow.mk

# the tree builder spends skew on setup slack unless -max_skew bounds it, and
# sign-off wants the port registers within 30 ps of the mean arrival
STRIPE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
