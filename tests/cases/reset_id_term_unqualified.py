import sys

# Bit 8 of the read-back is decoded from the address alone, so it shows during the cfg_clk reset.
source, target = sys.argv[1:3]
text = open(source).read()
old = "      reg_rdata <= '0;\n    end else begin"
if old not in text:
    sys.exit(f"no reset of reg_rdata in {source}")
text = text.replace(old, "      reg_rdata <= {23'b0, address == ADDRESS_ID, 8'b0};\n    end else begin", 1)
open(target, "w").write(text)
print("ID bit 8 decoded from the address alone")
