# Manifest of the build: the MD5 of every stage's files of both levels (flow/manifest.py), and its
# comparison with a committed manifest, stage by stage
MANIFEST_REFERENCE ?= runs/manifest_r2_1.txt

.PHONY: manifest manifest_compare manifest_compare_fails

manifest:
	python3 flow/manifest.py write build --label "$(MANIFEST_LABEL)" > build/manifest.txt.new
	mv build/manifest.txt.new build/manifest.txt

manifest_compare: manifest
	python3 flow/manifest.py compare $(MANIFEST_REFERENCE) build/manifest.txt | tee build/manifest_compare.txt

# The comparison must fail on a manifest with one changed checksum: here the lane's netlist.
manifest_compare_fails:
	mkdir -p build
	sed '0,/^cdr_lane\tsynthesis\t1_synth.v\t/s/\(^cdr_lane\tsynthesis\t1_synth.v\t\)./\1x/' $(MANIFEST_REFERENCE) > build/manifest_wrong.txt
	! python3 flow/manifest.py compare $(MANIFEST_REFERENCE) build/manifest_wrong.txt > build/manifest_wrong_compare.txt
	grep -q '^  first difference: synthesis (1_synth.v)' build/manifest_wrong_compare.txt
