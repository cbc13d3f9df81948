# ----------------------------------------------------------------------------
# views.mk
# Router's timer command of the hand-off views check
# ----------------------------------------------------------------------------

LAYPNR ?= $(shell command -v laypnr)

VIEWS_THREADS ?= 2
VIEWS_TIMEOUT ?= 900

# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------

# The router's timer reads the routed top's database, which openroad cannot
# read, and times the views in the same kind of session. A flat session of
# the routed top takes about 7 s, a view session about 1 s. A Tcl error
# ends it with a non-zero status.
#   $(1) script, $(2) log
views_timer = timeout $(VIEWS_TIMEOUT) $(LAYPNR) -threads $(VIEWS_THREADS) -exit $(1) < /dev/null > $(2) 2>&1
