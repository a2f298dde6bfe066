# usage: awk -f tools/fold_gate_copies.awk netlist.v netlist.v > folded.v
# Every copy of a clock gate (NAME_copyN, made at the clock-tree stage) is taken out, and its
# registers are clocked from the gated clock of NAME again. The file is read twice: the first
# pass finds the gates, the second writes the netlist.

function instance_name(line,    fields) {
	split(line, fields, " ")
	return fields[2]
}

function pin_net(text, pin,    start, rest) {
	start = index(text, "." pin "(")
	if (start == 0)
		return ""
	rest = substr(text, start + length(pin) + 2)
	rest = substr(rest, 1, index(rest, ")") - 1)
	gsub(/ /, "", rest)
	return rest
}

FNR == 1 {
	pass++
}

# first pass: the gated clock of each gate and of each copy
pass == 1 && /^ *ICG[A-Za-z0-9_]* / {
	name = instance_name($0)
	text = $0
	while (text !~ /\);[ \t]*$/ && (getline line) > 0)
		text = text line
	net = pin_net(text, "GCLK")
	if (name ~ /_copy[0-9]+$/) {
		original = name
		sub(/_copy[0-9]+$/, "", original)
		copy_of[net] = original
		is_copy[name] = 1
	} else {
		gated[name] = net
	}
	next
}
pass == 1 {
	next
}

pass == 2 && FNR == 1 {
	for (net in copy_of) {
		if (!(copy_of[net] in gated)) {
			print "fold_gate_copies: no gate " copy_of[net] " for the copy on " net > "/dev/stderr"
			failed = 1
			exit 1
		}
		folded[net] = gated[copy_of[net]]
		copies++
	}
}

# second pass: drop the copies and their nets, and reconnect their registers
pass == 2 && /^ *ICG[A-Za-z0-9_]* / && (instance_name($0) in is_copy) {
	while ($0 !~ /\);[ \t]*$/ && (getline) > 0)
		;
	next
}
pass == 2 && $1 == "wire" {
	net = $2
	sub(/;$/, "", net)
	if (net in folded)
		next
}
pass == 2 && match($0, /\.[A-Za-z0-9_]+\([^()]*\)/) {
	pin = substr($0, RSTART, RLENGTH)
	net = substr(pin, index(pin, "(") + 1)
	sub(/\)$/, "", net)
	gsub(/ /, "", net)
	if (net in folded)
		$0 = substr($0, 1, RSTART - 1) substr(pin, 1, index(pin, "(")) folded[net] ")" substr($0, RSTART + RLENGTH)
}
pass == 2 {
	print
}

END {
	if (!failed)
		print "fold_gate_copies: " copies + 0 " copies folded into their gates" > "/dev/stderr"
}
