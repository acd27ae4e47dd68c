# fails: differs from release 1.2 (023e645e5691), and the patch does not touch it
# file: rtl/dfe_ffe.sv
s/      partial_valid <= product_valid;/      partial_valid <= line_valid;/
