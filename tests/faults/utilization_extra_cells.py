#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("utilization_extra_cells")
text = def_edit.read(source)
begin = text.index("\nCOMPONENTS ")
header_end = text.index("\n", begin + 1)
end = text.index("\nEND COMPONENTS", header_end)
body = text[header_end + 1:end]
statements = [statement.strip() + " ;" for statement in body.split(";") if statement.strip()]
cells = [statement for statement in statements
         if "+ PLACED" in statement and "TAPCELL" not in statement and "fake" not in statement]
extra = [statement.replace("- ", "- fault_copy_", 1) for statement in cells[::5]]
count = len(statements) + len(extra)
text = (text[:begin] + f"\nCOMPONENTS {count} ;\n" + body.rstrip("\n") + "\n    " + "\n    ".join(extra)
        + text[end:])
def_edit.write(target, text, f"{len(extra)} standard cells copied")
