# ==============================================================================
# picture.mk
# Picture of an ECO's gates and touched nets
# ==============================================================================

# make eco-picture [ECO=status_w1c]
ECO_PICTURE  = doc/eco_$(ECO).png
ECO_PICTURES = $(PYTHON_EXE) scripts/layout_pictures.py --top $(DESIGN) --fill-cells $(FILL_CELLS) \
               --eco-name $(ECO) --def $(ECO_DIR)/6_eco.def

.PHONY: eco-picture eco-picture-fail

# Like the layout pictures, it reads the views that exist and never starts
# the ECO.
eco-picture:
	@for view in $(ECO_DIR)/6_eco.def $(ECO_DIR)/map.tsv; do \
	  test -f $$view || { echo "eco-picture: no $$view, make eco-apply writes it"; exit 1; }; \
	done
	$(ECO_PICTURES) --eco-map $(ECO_DIR)/map.tsv --eco-picture $(ECO_PICTURE)

# A copy of the map whose first gate names an instance that the DEF lacks
# must be refused with that message, a non-zero exit and no picture.
ECO_PICTURE_MISSING = spare_missing_inv0

eco-picture-fail:
	@for view in $(ECO_DIR)/6_eco.def $(ECO_DIR)/map.tsv; do \
	  test -f $$view || { echo "eco-picture-fail: no $$view, make eco-apply writes it"; exit 1; }; \
	done
	@scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	awk -F '\t' -v OFS='\t' 'NR == 2 { $$3 = "$(ECO_PICTURE_MISSING)" } { print }' \
	  $(ECO_DIR)/map.tsv > $$scratch/map.tsv; \
	status=0; $(ECO_PICTURES) --eco-map $$scratch/map.tsv --eco-picture $$scratch/eco.png \
	  > $$scratch/log 2>&1 || status=$$?; \
	cat $$scratch/log; \
	if test $$status != 0 && test ! -e $$scratch/eco.png \
	   && grep -q "instance $(ECO_PICTURE_MISSING), which $(ECO_DIR)/6_eco.def lacks" $$scratch/log; then \
	  echo "expected failure seen (exit status $$status)"; \
	else \
	  echo "missing instance was not refused (exit status $$status)"; exit 1; \
	fi
