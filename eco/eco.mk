# ECO, RELEASE 1.2
# The frozen design of release 1.1 is built by the main flow as it is. The
# patches in eco/ change a copy of its RTL and testbench, which the steps
# below synthesize and put into the routed 1.1 database.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco-src

# PATCHED COPY
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv) tb/dde_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; fi; \
	done
	touch $@
