# Array registers

# Map every unpacked array to one register per element before synthesis runs.
# The memory passes in synth would otherwise widen arrays that are written
# whole each cycle (product_real, store) into a few long words, and the flops
# would lose their element names.
yosys proc
memory -nordff -nowiden
