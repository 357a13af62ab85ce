# Register arrays are mapped to flops here, a word at a time, because the
# memory pass of synth first joins their words into one wide word and the
# flops lose their RTL names (step[0][30] for step[7][2]). The rtl check
# pairs registers by name, so it could pair neither these flops nor the logic
# that they feed. ROMs that slang makes of case tables have no public name
# and are left to synth.
yosys proc -norom
memory_map {m:\*}
splitnets {c:$memory*} {%co:+[Q]} {w:\*} %i
