# RELEASE 1.1 SOURCES
# The release 1.0 sources stay as they are. The ECO's RTL and test changes are
# patches that are applied to a copy in build/eco, and the copy's design file
# points the sign-off at it.
ECO_DIR     = build/eco
ECO_SOURCE ?= $(ECO_DIR)/src
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_DESIGN  = $(ECO_SOURCE)/../$(notdir $(ECO_SOURCE)).json
ECO_COPIED  = design.json rtl tb model tests constraints tools

.PHONY: eco_source eco_source_bench

# The copy is made again only when a copied file or a patch has changed.
eco_source:
	@mkdir -p $(ECO_SOURCE)
	@key=$$( { tar -cf - --sort=name --mtime=@0 --owner=0 --group=0 $(ECO_COPIED) $(ECO_PATCHES) eco/design_copy.py; echo $(ECO_PATCHES); } | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_DESIGN) ] && [ "$$key" = "$$(cat $(ECO_SOURCE)/.stamp 2>/dev/null)" ]; then \
	  echo "eco_source: $(ECO_SOURCE) unchanged, kept"; \
	else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE) && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  python3 eco/design_copy.py $(ECO_SOURCE) > $(ECO_DESIGN) && \
	  echo "$$key" > $(ECO_SOURCE)/.stamp && echo "eco_source: $(ECO_SOURCE) from $(ECO_PATCHES)"; \
	fi

# The release 1.0 RTL with the release 1.1 bench, on which the new tests must fail.
eco_source_bench:
	@$(MAKE) --no-print-directory eco_source ECO_SOURCE=$(ECO_DIR)/bench_only ECO_PATCHES=eco/bench.patch
