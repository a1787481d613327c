# FUNCTIONAL ECO SOURCES
# Release 1.0's RTL, bench and scripts stay as committed, so that make still
# rebuilds its layout. An ECO's RTL and bench changes are patches under
# eco/NAME, applied to copies in the build folder:
#   ECO_SRC   every patch (the patched RTL with the patched bench)
#   ECO_BASE  the patches that touch no rtl/ file (release 1.0's RTL with
#             the patched bench), so that new runs can be compared on both
# Each copy has a design.json whose paths name the copy.
ECO_NAME ?= reset_handshake
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_BASE := $(ECO_BUILD)/base
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl tb tests model design.json

# eco_copy DEST,PATCHES: a copy with the patches applied in order. It is
# written beside DEST, in a folder of its own so that two chains of make
# signoff can make it at once, and replaces DEST only where the two differ,
# so that a run reading DEST is not disturbed by a copy that changes nothing.
define eco_copy
mkdir -p $(dir $(1)); new=$$(mktemp -d $(1).new.XXXXXX); \
cp -r $(ECO_COPIED) $$new/; \
for patch in $(2); do \
  patch -s -p1 -d $$new < $$patch || { rm -rf $$new; echo "eco: $$patch does not apply"; exit 1; }; \
done; \
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
d["files"] = [p + f for f in d["files"]]; b = d["bench"]; \
b["files"] = [p + f for f in b["files"]]; b["data"] = [p + f for f in b.get("data", [])]; \
json.dump(d, open(sys.argv[1], "w"), indent=1)' $$new/design.json $(1); \
if [ -d $(1) ] && diff -r -q $(1) $$new > /dev/null; then \
  rm -rf $$new; \
else \
  rm -rf $(1) && mv $$new $(1); \
fi
endef

.PHONY: eco_src eco_base

eco_src:
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco_src: $(ECO_DIR) holds no patch"; exit 1; }
	@$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	@echo "eco_src: $(ECO_SRC) from $(ECO_PATCHES)"

eco_base:
	@$(call eco_copy,$(ECO_BASE),$(foreach patch,$(ECO_PATCHES),$(if $(shell grep -l '^+++ b/rtl/' $(patch)),,$(patch))))
	@echo "eco_base: $(ECO_BASE) with release 1.0's RTL"
