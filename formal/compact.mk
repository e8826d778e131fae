# Proofs of the compact engine's shared product arrays

# The rules below must not become the Makefile's default goal.
compact_proofs_default_goal := $(.DEFAULT_GOAL)

COMPACT_FORMAL_DIR = build/formal-compact
COMPACT_DAMAGED_DIR = $(COMPACT_FORMAL_DIR)/damaged
COMPACT_PRODUCT_JOBS ?= 4
COMPACT_SBY = $(PINNED) sby -f

# Each proof must end in a pass: a failure, a time-out or an unknown stops make.
define compact_proof
	$(COMPACT_SBY) -d $(COMPACT_FORMAL_DIR)/$(1) formal/compact/$(1).sby > $(COMPACT_FORMAL_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(COMPACT_FORMAL_DIR)/$(1).log; exit 1; }
	grep "DONE (PASS, rc=0)" $(COMPACT_FORMAL_DIR)/$(1).log
endef

# A proof on its damaged copy of one file, in $(COMPACT_DAMAGED_DIR)/NAME,
# must fail on an assertion of its harness. The one-step runs take a
# two-step check there, so that the fault shows as a trace and not as a
# failed induction. Arguments: proof, file, harness, task.
define compact_damaged_proof
	! cmp -s $(2) $(COMPACT_DAMAGED_DIR)/$(1)/$(notdir $(2))
	sed -e 's#^$(2)$$#$(COMPACT_DAMAGED_DIR)/$(1)/$(notdir $(2))#' -e 's/^mode prove$$/mode bmc/' -e 's/^depth 1$$/depth 2/' \
	  formal/compact/$(1).sby > $(COMPACT_DAMAGED_DIR)/$(1)/$(1).sby
	grep -q "^$(COMPACT_DAMAGED_DIR)/$(1)/$(notdir $(2))$$" $(COMPACT_DAMAGED_DIR)/$(1)/$(1).sby
	! $(COMPACT_SBY) -d $(COMPACT_DAMAGED_DIR)/$(1)/run $(COMPACT_DAMAGED_DIR)/$(1)/$(1).sby $(4) \
	  > $(COMPACT_DAMAGED_DIR)/$(1).log 2>&1
	grep "DONE (FAIL, rc=2)" $(COMPACT_DAMAGED_DIR)/$(1).log
	grep -m 1 "Assert failed in $(3)" $(COMPACT_DAMAGED_DIR)/$(1).log
endef

# damaged copies
# kernel: round constant of the kernel sum at bit 14
# transform: rounded product shifted one place too far
# products: one imaginary partial product takes the real twiddle half
# sums: the imaginary exact product subtracts a partial product
compact-damaged:
	rm -rf $(COMPACT_DAMAGED_DIR)
	mkdir -p $(COMPACT_DAMAGED_DIR)/kernel $(COMPACT_DAMAGED_DIR)/transform $(COMPACT_DAMAGED_DIR)/products \
	  $(COMPACT_DAMAGED_DIR)/sums
	sed 's/(KERNEL_SUM_W.(1) <<< (TWIDDLE_W - 2))/(KERNEL_SUM_W'"'"'(1) <<< (TWIDDLE_W - 3))/' \
	  rtl/compact/erg_bfly4_shared.sv > $(COMPACT_DAMAGED_DIR)/kernel/erg_bfly4_shared.sv
	$(call compact_damaged_proof,kernel,rtl/compact/erg_bfly4_shared.sv,kernel_equiv)
	sed 's/rounded_t.(total\[part\] >>> RND_SHIFT)/rounded_t'"'"'(total[part] >>> (RND_SHIFT + 1))/' \
	  rtl/compact/erg_cmul_shared.sv > $(COMPACT_DAMAGED_DIR)/transform/erg_cmul_shared.sv
	$(call compact_damaged_proof,transform,rtl/compact/erg_cmul_shared.sv,transform_product)
	sed 's/(a_part\[1\] \* b_low\[1\])/(a_part[1] * b_low[0])/' \
	  rtl/compact/erg_cmul_shared.sv > $(COMPACT_DAMAGED_DIR)/products/erg_cmul_shared.sv
	$(call compact_damaged_proof,products,rtl/compact/erg_cmul_shared.sv,kernel_product,term0_product1_claim3)
	sed 's/+ TERM_W.(low_product\[2\]) + TERM_W.(low_product\[3\])/+ TERM_W'"'"'(low_product[2]) - TERM_W'"'"'(low_product[3])/' \
	  rtl/compact/erg_cmul_shared.sv > $(COMPACT_DAMAGED_DIR)/sums/erg_cmul_shared.sv
	$(call compact_damaged_proof,sums,rtl/compact/erg_cmul_shared.sv,kernel_sums)

# The transform products, then the kernel in a pass: its two sets of
# lemmas (sums, and products with five tasks an array and partial product),
# and the kernel proof that assumes them. The damaged copies fail first.
.PHONY: compact-proofs compact-damaged
compact-proofs: compact-damaged
	mkdir -p $(COMPACT_FORMAL_DIR)
	$(call compact_proof,transform)
	$(call compact_proof,sums)
	$(COMPACT_SBY) -j $(COMPACT_PRODUCT_JOBS) --prefix $(COMPACT_FORMAL_DIR)/products formal/compact/products.sby \
	  > $(COMPACT_FORMAL_DIR)/products.log 2>&1 || { grep "DONE" $(COMPACT_FORMAL_DIR)/products.log; exit 1; }
	test $$(grep -c "DONE (PASS, rc=0)" $(COMPACT_FORMAL_DIR)/products.log) -eq 60
	grep "DONE" $(COMPACT_FORMAL_DIR)/products.log
	$(call compact_proof,kernel)

.DEFAULT_GOAL := $(compact_proofs_default_goal)
