# usage: awk -v ports="scan_out" -f tools/remove_outputs.awk netlist.v > copy.v
# Each named output leaves the module's port list and stays as a wire, so that what
# drives it is kept. A name that is not an output of the first module is an error.

BEGIN {
	count = split(ports, list, " ")
	for (i = 1; i <= count; i++)
		wanted[list[i]] = 1
}

# port list of the first module
state == 0 && /^module / {
	state = 1
}
state == 1 {
	header = header $0 "\n"
	if ($0 !~ /\);/)
		next
	state = 2
	start = index(header, "(")
	body = substr(header, start + 1)
	sub(/\);[ \t\n]*$/, "", body)
	total = split(body, names, ",")
	kept = ""
	for (i = 1; i <= total; i++) {
		gsub(/[ \t\n]/, "", names[i])
		if (names[i] in wanted) {
			listed[names[i]] = 1
			continue
		}
		kept = kept (kept == "" ? "" : ",\n    ") names[i]
	}
	print substr(header, 1, start) kept ");"
	next
}

# declarations of the first module
state == 2 && /^endmodule/ {
	state = 3
}
state == 2 && $1 == "output" {
	name = $NF
	sub(/;$/, "", name)
	if (name in wanted) {
		sub(/output/, "wire")
		declared[name] = 1
	}
}

{
	print
}

END {
	for (name in wanted) {
		if (!(name in listed) || !(name in declared)) {
			print "remove_outputs: " name " is no output of the first module" > "/dev/stderr"
			exit 1
		}
	}
}
