#!/usr/bin/env perl
# Start values for the flops without a reset

use strict;
use warnings;

my ($netlist, $include, $start_ns, $length_ns) = @ARGV;
die "usage: flop_init.pl NETLIST_FLAT INCLUDE_OUT START_NS LENGTH_NS\n" unless defined $length_ns;

open(my $in, '<', $netlist) or die "cannot read $netlist: $!\n";
my $text = do { local $/; <$in> };
close($in);

# Find the nets that tie cells hold high
my %high;
while ($text =~ /\bsg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(\s*([\w\$]+)\s*\)\s*\)/g) {
  $high{$1} = 1;
}

# Collect every flop and latch whose reset is tied high
my @cells;
while ($text =~ /\bsg13g2_\w+\s+(\S+)\s*\(([^;]*)\);/g) {
  my ($name, $pins) = ($1, $2);
  my %pin = $pins =~ /\.(\w+)\(\s*([\w\$\[\]]*)\s*\)/g;
  next unless exists $pin{RESET_B} && $high{$pin{RESET_B}};
  push @cells, $name;
}
die "no flop with its reset tied high found in $netlist\n" unless @cells;

# Collect the SRAMs, whose output registers hold X until their first read
my @srams = $text =~ /\bRM_IHPSG13_2P_\w+\s+(\S+)\s*\(/g;
die "no SRAM found in $netlist\n" unless @srams;
my $core = 'i_SRAM_2P_behavioral_bm_bist';

# Write the bench's include
# The reset inside each cell model (int_fwire_r, after the RESET_B inverter) is asserted, which clears the state
# of its primitive. Forcing Q instead would not last, because the cell drives its old X again on release and the
# core clock is stopped during reset, so no edge loads a known value in the meantime.
open(my $out, '>', $include) or die "cannot write $include: $!\n";
print $out "// Written by tests/switching/flop_init.pl from $netlist\n";
print $out "initial begin\n  #$start_ns;\n";
print $out "  force dut.$_.int_fwire_r = 1'b1;\n" for @cells;
print $out "  #$length_ns;\n";
print $out "  release dut.$_.int_fwire_r;\n" for @cells;
for my $sram (@srams) {
  print $out "  dut.$sram.$core.dr_a_r = 0;\n  dut.$sram.$core.dr_b_r = 0;\n";
}
print $out "end\n";
close($out);
printf "%d flops and latches without a reset held in reset from %s ns for %s ns, %d SRAM output registers cleared\n",
  scalar(@cells), $start_ns, $length_ns, scalar(@srams);
