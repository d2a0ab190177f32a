#!/usr/bin/env perl
# Netlist and SDF for Icarus

use strict;
use warnings;

my ($netlist_in, $netlist_out, $sdf_in, $sdf_out) = @ARGV;
die "usage: icarus_views.pl NETLIST_IN NETLIST_OUT [SDF_IN SDF_OUT]\n" unless defined $netlist_out;

# Rewrite the escaped names of the flat netlist (u_bins.g_bank[0].u_bank...) with underscores in both files,
# because Icarus splits SDF instance and port paths at every dot, escaped or not.
sub flat {
  my ($name) = @_;
  $name =~ tr/.[]/___/;
  return $name;
}

# Rewrite the netlist
open(my $in, '<', $netlist_in) or die "cannot read $netlist_in: $!\n";
my $text = do { local $/; <$in> };
close($in);

my %plain = map { $_ => 1 } ($text =~ /(?<![\\\w\$])([A-Za-z_][\w\$]*)/g);
my %source;
while ($text =~ /\\(\S+)/g) {
  my $escaped = $1;
  my $name = flat($escaped);
  die "escaped name $escaped would become $name, which is taken\n"
    if (exists $source{$name} && $source{$name} ne $escaped) || exists $plain{$name};
  $source{$name} = $escaped;
}
$text =~ s/\\(\S+)/flat($1)/ge;

open(my $out, '>', $netlist_out) or die "cannot write $netlist_out: $!\n";
print $out $text;
close($out);
printf "%d escaped names flattened in %s\n", scalar(keys %source), $netlist_out;
exit 0 unless defined $sdf_out;

# Read the SDF with the same names
open($in, '<', $sdf_in) or die "cannot read $sdf_in: $!\n";
my @lines = <$in>;
close($in);
for (@lines) {
  s/\\([.\[\]])/_/g;
  s/\\\$/\$/g;
  die "unexpected escape in $sdf_in: $_" if /\\/;
}

# Find the cells with no output connected
# Such a cell drives nothing, so its IOPATH entries are left out. This matters for the spare cells: their inputs
# share one tie net, and Icarus matches no module path from the second of two ports on one net, so their entries
# would stay unannotated (1,444 on r46's netlist).
my %pins;
while ($text =~ /^\s*\w+\s+(\S+)\s*\((.*?)\);/msg) {
  my ($name, $body) = ($1, $2);
  $pins{$name}{$_} = 1 for ($body =~ /\.(\w+)\s*\(\s*[^\s)]/g);
}
my (%outputs, %open);
my $current = '';
for (@lines) {
  $current = $1 if /^\s*\(INSTANCE\s+(\S+?)\)/;
  $outputs{$current}{$1} = 1 if /^\s*\(IOPATH\s+(?:\((?:posedge|negedge)\s+\w+\)|\w+)\s+(\w+)/;
}
for my $name (keys %outputs) {
  $open{$name} = 1 if exists $pins{$name} && !grep { $pins{$name}{$_} } keys %{$outputs{$name}};
}
printf "%d cells with every output open left out of %s\n", scalar(keys %open), $sdf_out;

# Collect the wire delay into every cell input
# Each wire delay is added to the IOPATH delays from the input pin that it feeds, because Icarus looks up every
# INTERCONNECT port by a linear search of the flat netlist, which is far too slow at this size. Pins with no
# IOPATH (flop data, resets, SRAM inputs) lose their wire delay.
my %wire;
my $wires = 0;
for (@lines) {
  next unless /^\s*\(INTERCONNECT\s+\S+\s+(\S+)\.(\w+)\s+(.*)$/;
  my ($instance, $pin, $values) = ($1, $2, $3);
  my $delay = 0;
  for my $value ($values =~ /(-?\d+\.?\d*)/g) {
    $delay = $value if $value > $delay;
  }
  $wire{"$instance $pin"} = $delay;
  $wires++;
}

# Write the cell delays
# COND entries are unwrapped and timing checks left out, because Icarus ignores both.
open($out, '>', $sdf_out) or die "cannot write $sdf_out: $!\n";
my $instance = '';
my $cond = 0;
my $check_depth = 0;
my $folded = 0;
my $paths = 0;
my $block = '';
for my $line (@lines) {
  next if $line =~ /^\s*\(INTERCONNECT\s/;

  # Skip timing checks
  if ($check_depth > 0 || $line =~ /^\s*\(TIMINGCHECK/) {
    $check_depth += ($line =~ tr/(//) - ($line =~ tr/)//);
    next;
  }

  # Unwrap COND
  if ($line =~ /^\s*\(COND\s/ && $line !~ /IOPATH/) {
    $cond = 1;
    next;
  }
  if ($cond) {
    $line =~ s/\)\s*$/\n/;
    $cond = 0;
  }

  $instance = $1 if $line =~ /^\s*\(INSTANCE\s+(\S+?)\)/;
  if ($line =~ /^(\s*\(IOPATH\s+)(\((?:posedge|negedge)\s+(\w+)\)|(\w+))(\s+\S+\s+)(.*)$/) {
    my ($head, $input, $pin, $rest) = ($1, $2, defined $3 ? $3 : $4, $6);
    my $tail = $5;

    # Name a bus output as a whole, as the SRAM model's full-connection path does
    # The model has no path to B_DOUT, which is left open because port B only writes.
    $tail =~ s/\[\d+\]//;
    next if $tail =~ /\bB_DOUT\b/ || $open{$instance};
    my $delay = $wire{"$instance $pin"} // 0;
    if ($delay > 0) {
      $rest =~ s/(\d+\.\d+)/sprintf("%.4f", $1 + $delay)/ge;
      $folded++;
    }
    $line = "$head$input$tail$rest\n";
    $paths++;
  }
  $block .= $line;

  # Drop cells left with no delays, the top level among them
  if ($line =~ /^ \)\s*$/) {
    print $out $block unless $block =~ /\(CELL/ && $block !~ /IOPATH/;
    $block = '';
  } elsif ($block !~ /\(CELL/) {
    print $out $block;
    $block = '';
  }
}
print $out $block;
close($out);
print "$paths IOPATH entries written to $sdf_out, $folded of them with wire delay from $wires INTERCONNECT entries\n";
