# release 1.2's top against its manifest, which builds of commit 82597cc match; release 1.3 mends its RTL, so
# the check is run at that commit and is not in make signoff or CI
.PHONY: check-release-1-2 check-release-1-2-bad

check-release-1-2: $(VT_TOP)/6_final.gds $(VT_TOP)/6_final.def $(VT_TOP)/6_final.v $(VT_TOP)/6_final.spef $(ECO_NETLIST)
	sha256sum --strict -c eco/release_1_2.sha256

# the same check must fail on a manifest whose SPEF sum differs in its last digit
check-release-1-2-bad: check-release-1-2
	@mkdir -p build/checks
	python3 -c "import sys; lines = open('eco/release_1_2.sha256').read().splitlines(); \
	  lines = [l[:63] + ('1' if l[63] == '0' else '0') + l[64:] if l.endswith('6_final.spef') else l for l in lines]; \
	  print('\\n'.join(lines))" > build/checks/release_1_2_changed.sha256
	! sha256sum --strict -c build/checks/release_1_2_changed.sha256
