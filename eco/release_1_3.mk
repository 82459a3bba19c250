# release 1.3: the partition and release 1.2's top, built by the same steps from the mended RTL, against the
# manifest of the signed-off build
# eco/release_1_3.sha256 was written by 'make release-1-3-manifest' on release 1.3's layout, that of 5fb8531
# (runs/mend_release_1_3.rst).
RELEASE_1_3_MANIFEST := eco/release_1_3.sha256
RELEASE_1_3_FILES := $(foreach file,gds def v spef,$(FLOW_BUILD)/trk_cam/6_final.$(file) $(VT_TOP)/6_final.$(file)) \
	$(FLOW_BUILD)/trk_cam/synth/netlist.v $(ECO_NETLIST)

.PHONY: release-1-3-manifest check-release-1-3 check-release-1-3-bad
release-1-3-manifest: $(RELEASE_1_3_FILES)
	sha256sum $(RELEASE_1_3_FILES) > $(RELEASE_1_3_MANIFEST)

check-release-1-3: $(RELEASE_1_3_FILES)
	sha256sum --strict -c $(RELEASE_1_3_MANIFEST)

# the same check must fail on a manifest whose top GDS sum differs in its last digit
check-release-1-3-bad: check-release-1-3
	@mkdir -p build/checks
	python3 -c "lines = open('$(RELEASE_1_3_MANIFEST)').read().splitlines(); \
	  lines = [l[:63] + ('1' if l[63] == '0' else '0') + l[64:] if l.endswith('vt/seoul_trk/6_final.gds') else l for l in lines]; \
	  print('\\n'.join(lines))" > build/checks/release_1_3_changed.sha256
	! sha256sum --strict -c build/checks/release_1_3_changed.sha256
