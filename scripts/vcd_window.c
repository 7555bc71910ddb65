#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define BASE 94
#define SLOTS (BASE + BASE * BASE + BASE * BASE * BASE + (long)BASE * BASE * BASE * BASE)

static char scalars[SLOTS];
static char *vectors[SLOTS];

static long slot_of(const char *id, size_t length)
{
  static const long offsets[] = {0, 0, BASE, BASE + BASE * BASE, BASE + BASE * BASE + BASE * BASE * BASE};
  long code = 0;

  if (length == 0 || length > 4)
    return -1;
  for (size_t index = 0; index < length; index++) {
    int digit = (unsigned char)id[index] - 33;
    if (digit < 0 || digit >= BASE)
      return -1;
    code = code * BASE + digit;
  }
  return offsets[length] + code;
}

static void write_id(FILE *out, long slot)
{
  char id[5];
  size_t length = 1;

  if (slot >= BASE + BASE * BASE + BASE * BASE * BASE) {
    length = 4;
    slot -= BASE + BASE * BASE + BASE * BASE * BASE;
  } else if (slot >= BASE + BASE * BASE) {
    length = 3;
    slot -= BASE + BASE * BASE;
  } else if (slot >= BASE) {
    length = 2;
    slot -= BASE;
  }
  id[length] = 0;
  for (size_t index = length; index > 0; index--) {
    id[index - 1] = (char)(33 + slot % BASE);
    slot /= BASE;
  }
  fputs(id, out);
}

static size_t trimmed(const char *text)
{
  size_t length = strlen(text);
  while (length > 0 && (text[length - 1] == '\n' || text[length - 1] == '\r' || text[length - 1] == ' '))
    length--;
  return length;
}

int main(int argc, char **argv)
{
  if (argc != 5) {
    fprintf(stderr, "usage: %s dump window start_ticks end_ticks\n", argv[0]);
    return 2;
  }
  long long start = atoll(argv[3]);
  long long end = atoll(argv[4]);
  FILE *in = fopen(argv[1], "r");
  FILE *out = fopen(argv[2], "w");
  if (!in || !out) {
    perror("vcd_window");
    return 2;
  }
  setvbuf(in, NULL, _IOFBF, 1 << 24);
  setvbuf(out, NULL, _IOFBF, 1 << 24);

  static char line[1 << 16];
  int header = 1;
  int open = 0;
  long long last = 0;

  while (fgets(line, sizeof line, in)) {
    if (header) {
      /* the bench's real variables carry no power, and the power reader
         stopped ('stoll') on windows whose real variables had the
         identifiers ##2! and $#2!: they are left out */
      if (strncmp(line, "$var real ", 10) == 0)
        continue;
      fputs(line, out);
      if (strncmp(line, "$enddefinitions", 15) == 0)
        header = 0;
      continue;
    }

    if (line[0] == '#') {
      long long now = atoll(line + 1);
      if (open && now > end) {
        if (last < end - start)
          fprintf(out, "#%lld\n", end - start);
        return fclose(out) == 0 ? 0 : 2;
      }
      if (!open && now >= start) {
        fputs("#0\n$dumpvars\n", out);
        for (long slot = 0; slot < SLOTS; slot++) {
          if (scalars[slot]) {
            fputc(scalars[slot], out);
            write_id(out, slot);
            fputc('\n', out);
          } else if (vectors[slot]) {
            fprintf(out, "%s ", vectors[slot]);
            write_id(out, slot);
            fputc('\n', out);
          }
        }
        fputs("$end\n", out);
        open = 1;
        last = 0;
        if (now == start)
          continue;
      }
      if (open) {
        last = now - start;
        fprintf(out, "#%lld\n", last);
      }
      continue;
    }

    switch (line[0]) {
    case '0': case '1': case 'x': case 'z': case 'X': case 'Z': {
      long slot = slot_of(line + 1, trimmed(line + 1));
      if (slot < 0) {
        fprintf(stderr, "vcd_window: unhandled identifier in %s", line);
        return 2;
      }
      scalars[slot] = line[0];
      break;
    }
    case 'r': case 'R':
      continue;
    case 'b': case 'B': {
      char *space = strchr(line, ' ');
      if (!space) {
        fprintf(stderr, "vcd_window: unreadable change %s", line);
        return 2;
      }
      long slot = slot_of(space + 1, trimmed(space + 1));
      if (slot < 0) {
        fprintf(stderr, "vcd_window: unhandled identifier in %s", line);
        return 2;
      }
      free(vectors[slot]);
      vectors[slot] = strndup(line, (size_t)(space - line));
      break;
    }
    default:
      continue;
    }
    if (open)
      fputs(line, out);
  }

  fprintf(stderr, "vcd_window: %s ends %s the window\n", argv[1], open ? "inside" : "before");
  return 2;
}
