# eco 1 (release 1.1) on release 1.0's final database: the srams held in
# scan shift and their bist port fixed in test mode. Release 1.0's rtl and
# flow are not touched; the rtl and bench changes are patches in eco/ that
# are applied to a copy here
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_BENCH := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json'))['bench']; print(' '.join(d['files']))") \
  $(wildcard tb/*.svh)

.PHONY: eco1-src

# patched copy of the rtl and bench, with its design file
$(ECO1)/src.sha: FORCE
	@mkdir -p $(ECO1)
	@new=$@.$$$$; sha256sum design.json $(FLOW_RTL) $(ECO1_BENCH) $(ECO1_PATCHES) scripts/eco_design.py > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/design.json: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json
